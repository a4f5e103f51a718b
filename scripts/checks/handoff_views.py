"""Hand-off views against the routed DEF and each other"""

import re
import sys

import klayout.db as kdb

views, def_file, work = sys.argv[1:4]
expected_blank = {"fakeram_256x64", "fakeregfile_128x64"}
label_layers = {f"M{n}": (number, 2) for n, number in
                zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
grid = 0.001
faults = []


def fault(message):
    faults.append(message)
    print(f"handoff: FAIL {message}")


def rect(values):
    x1, y1, x2, y2 = (round(float(v), 3) for v in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# Read the LEF macro: size, pins and obstructions
lef = open(f"{views}/nara_occ.lef").read()
match = re.search(r"^MACRO nara_occ\n(.*?)^END nara_occ", lef, re.S | re.M)
if not match:
    fault("nara_occ.lef has no MACRO nara_occ")
    sys.exit(1)
macro = match.group(1)
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro)
lef_pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro, re.S | re.M):
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    use = re.search(r"USE (\w+)", body).group(1)
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, rect(words[1:5])))
    lef_pins[name] = (direction, use, shapes)
obstructions = {}
obs = re.search(r"^  OBS\n(.*?)^  END\n", macro, re.S | re.M)
layer = None
for line in (obs.group(1) if obs else "").splitlines():
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["RECT"]:
        obstructions.setdefault(layer, []).append(rect(words[1:5]))
print(f"handoff: LEF has {len(lef_pins)} pins and obstructions on {' '.join(sorted(obstructions))}")

# Read the DEF's outline and pins, placed shapes in absolute coordinates
def_pins = {}
die = None
units = 1000.0
with open(def_file) as stream:
    in_pins = False
    text = ""
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = re.findall(r"-?\d+", line)
            die = rect([float(n) / units for n in numbers[:4]])
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins:
            text += line
for entry in text.split(";"):
    name = re.search(r"^\s*-\s+(\S+)", entry)
    if not name:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
    use = re.search(r"\+ USE (\w+)", entry).group(1)
    origin = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if origin.group(3) != "N":
        fault(f"DEF pin {name.group(1)} is placed {origin.group(3)}, which this check does not turn")
    x, y = int(origin.group(1)), int(origin.group(2))
    shapes = []
    for layer_name, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
        shapes.append((layer_name, rect([(x + int(x1)) / units, (y + int(y1)) / units,
                                         (x + int(x2)) / units, (y + int(y2)) / units])))
    def_pins[name.group(1)] = (direction, use, shapes)
print(f"handoff: DEF has {len(def_pins)} pins, die {die}")

# Compare outline and pins
if not size or (0.0, 0.0, round(float(size.group(1)), 3), round(float(size.group(2)), 3)) != die:
    fault(f"LEF size {size.groups() if size else None} differs from the DEF's die {die}")
for name in sorted(set(lef_pins) | set(def_pins)):
    if name not in def_pins:
        fault(f"LEF pin {name} is not in the DEF")
    elif name not in lef_pins:
        fault(f"DEF pin {name} is missing from the LEF")
    elif lef_pins[name][:2] != def_pins[name][:2]:
        fault(f"pin {name}: LEF {lef_pins[name][:2]} against DEF {def_pins[name][:2]}")
    elif sorted(lef_pins[name][2]) != sorted(def_pins[name][2]):
        fault(f"pin {name}: LEF shapes {sorted(lef_pins[name][2])[:2]} against DEF {sorted(def_pins[name][2])[:2]}")
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if net not in lef_pins or lef_pins[net][1] != use:
        fault(f"the LEF has no {use} pin {net}")
    elif {layer for layer, _ in lef_pins[net][2]} != {"M9"}:
        fault(f"{net} has shapes off M9 in the LEF")
signal_pins = [name for name, pin in lef_pins.items() if pin[1] == "SIGNAL"]
print(f"handoff: outline {die[2]} x {die[3]} um; {len(signal_pins)} signal pins and both supplies compared with the DEF")

# Obstructions cover M1 to M7 and only the M8 straps
for metal in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    if die not in obstructions.get(metal, []):
        fault(f"{metal} is not obstructed over the whole die")
if not obstructions.get("M8"):
    fault("M8 has no obstruction")
elif die in obstructions["M8"]:
    fault("M8 is obstructed over the whole die")
if "M9" in obstructions:
    fault("M9 is obstructed beyond its supply pins")

# Read the GDS
layout = kdb.Layout()
layout.read(f"{views}/nara_occ.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["nara_occ"]:
    fault(f"the GDS has top cells {tops}")
    print("handoff: layout FAIL")
    sys.exit(1)
top = layout.cell("nara_occ")
box = top.dbbox()
if rect([box.left, box.bottom, box.right, box.top]) != die:
    fault(f"the GDS top spans {box}, the die is {die}")

# Count each cell's own shapes and its instances in the whole hierarchy
blank = set()
for cell in layout.each_cell():
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    if shapes == 0 and cell.child_cells() == 0:
        blank.add(cell.name)
if blank != expected_blank:
    fault(f"cells without layout: {sorted(blank)}, expected {sorted(expected_blank)}")
counts = {name: 0 for name in ("occ_tile", *sorted(expected_blank))}
for instance in top.each_inst():
    name = instance.cell.name
    if name in counts:
        counts[name] += instance.size()
tile = layout.cell("occ_tile")
tile_shapes = 0 if tile is None else sum(tile.shapes(index).size() for index in layout.layer_indexes())
if counts["occ_tile"] != 8 or tile_shapes == 0:
    fault(f"the GDS has {counts['occ_tile']} tile instances with {tile_shapes} shapes in the tile cell")
print("handoff: GDS instances " + ", ".join(f"{name} {count}" for name, count in counts.items())
      + f"; occ_tile has {tile_shapes} shapes of its own; without layout: {' '.join(sorted(blank))}")

# Every pin has its label inside its shape on its layer
labels = {}
for metal, (number, datatype) in label_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        text = shape.text
        point = (round(text.x * layout.dbu, 3), round(text.y * layout.dbu, 3))
        labels.setdefault(text.string, []).append((metal, point))
unlabelled = 0
for name, (_, _, shapes) in lef_pins.items():
    found = any(metal == layer and x1 <= x <= x2 and y1 <= y <= y2
                for metal, (x, y) in labels.get(name, []) for layer, (x1, y1, x2, y2) in shapes)
    if not found:
        unlabelled += 1
        if unlabelled <= 10:
            fault(f"pin {name}: no GDS label inside its LEF shape, labels {labels.get(name, [])[:3]}")
extra = sorted(set(labels) - set(lef_pins))
if extra:
    fault(f"GDS labels without a LEF pin: {extra[:10]}")
print(f"handoff: {len(lef_pins) - unlabelled} of {len(lef_pins)} LEF pins carry their GDS label")

# The netlist's top ports, the LEF's signal pins and every Liberty view's pins agree, with their directions
def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]


netlist = open(f"{views}/nara_occ.v").read()
module = re.search(r"^module nara_occ\s*\((.*?)\);(.*?)^endmodule", netlist, re.S | re.M)
netlist_ports = {}
declarations = []
if not module:
    fault("nara_occ.v has no module nara_occ")
else:
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  module.group(2), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            declarations.append(f"  {direction} {f'[{high}:{low}] ' if high else ''}{name.strip()};")
            for bit in bits(name.strip(), width):
                netlist_ports[bit] = direction.upper()
lef_signals = {name: pin[0] for name, pin in lef_pins.items() if pin[1] == "SIGNAL"}
if netlist_ports != lef_signals:
    differ = sorted(set(netlist_ports.items()) ^ set(lef_signals.items()))
    fault(f"netlist ports and LEF signal pins differ: {differ[:6]}")
libraries = sorted(name for name in __import__("os").listdir(views) if name.endswith(".lib"))
for library in libraries:
    text = open(f"{views}/{library}").read()
    pins = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = body.upper()
    if pins != lef_signals:
        differ = sorted(set(pins.items()) ^ set(lef_signals.items()))
        fault(f"{library} pins and LEF signal pins differ: {differ[:6]}")
if not libraries:
    fault("no Liberty view found")
print(f"handoff: the netlist's {len(netlist_ports)} ports match the LEF's signal pins and the pins of "
      f"{len(libraries)} Liberty views")

# Write a wrapper around one instance of the timing view, for the timing sessions
names = [line.split()[-1].rstrip(";") for line in declarations]
with open(f"{work}/boundary.v", "w") as stream:
    stream.write(f"module nara_occ_boundary ({', '.join(names)});\n" + "\n".join(declarations) + "\n")
    stream.write("  nara_occ u_macro (" + ", ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")

print(f"handoff: views {'FAIL' if faults else 'PASS'}")
sys.exit(1 if faults else 0)
