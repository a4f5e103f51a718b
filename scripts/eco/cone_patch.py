#!/usr/bin/env python3
# Functional patch from two synthesized netlists
"""Compare the released and the patched netlist (flattened Yosys JSON) register by register and write the
patch that the routed database needs: every register, clock gate, macro input and output port whose fan-in
cone differs, the cone's gates as new cells, and the new registers with their clock sources."""
import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL_SUFFIX = "_ASAP7_75t_"
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def cell_functions(lib_dir):
    """Output functions of every combinational cell, as Python expressions over the input pins."""
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not paths:
        sys.exit(f"cone_patch: no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", cell):
                expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                functions[(name, pin)] = compile(expression.strip(), f"{name}.{pin}", "eval")
    return functions


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(VECTORS)


def load(path, top):
    module = json.load(open(path))["modules"][top]
    return module


def is_boundary(cell_type):
    return CELL_SUFFIX not in cell_type or bool(SEQUENTIAL.match(cell_type))


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", port_bit(name, port, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                sys.exit(f"cone_patch: cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin)
        self.memo = {}
        self.values = {}

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [(pin, bits) for pin, bits in sorted(cell["connections"].items()) if directions[pin] == "input"]

    def signature(self, bit):
        if not isinstance(bit, int):
            return "constant " + bit
        if bit in self.memo:
            return self.memo[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            if source[0] == "port":
                self.memo[current] = "port " + source[1]
                stack.pop()
                continue
            _, name, pin = source
            cell = self.cells[name]
            if is_boundary(cell["type"]):
                self.memo[current] = f"register {name} {pin}"
                stack.pop()
                continue
            pending = [b for _, bits in self.inputs(name) for b in bits if isinstance(b, int) and b not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            parts = [cell["type"], pin]
            for input_pin, bits in self.inputs(name):
                parts.append(input_pin + "=" + ",".join(self.memo[b] if isinstance(b, int) else "constant " + b
                                                        for b in bits))
            self.memo[current] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.memo[bit]

    def value(self, bit, functions):
        if not isinstance(bit, int):
            return MASK if bit == "1" else 0
        values = self.values
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"cone_patch: net bit {current} has no driver")
            if source[0] == "port":
                values[current] = leaf_value("port " + source[1])
                stack.pop()
                continue
            _, name, pin = source
            cell = self.cells[name]
            if is_boundary(cell["type"]):
                values[current] = leaf_value(f"register {name} {pin}")
                stack.pop()
                continue
            pending = [b for _, bits in self.inputs(name) for b in bits if isinstance(b, int) and b not in values]
            if pending:
                stack.extend(pending)
                continue
            function = functions.get((cell["type"], pin))
            if function is None:
                sys.exit(f"cone_patch: no function for {cell['type']} pin {pin}")
            scope = {}
            for input_pin, bits in self.inputs(name):
                b = bits[0]
                scope[input_pin] = values[b] if isinstance(b, int) else (MASK if b == "1" else 0)
            values[current] = eval(function, {}, scope) & MASK
            stack.pop()
        return values[bit]

    def leaves(self, bit):
        # Registers, ports and macros that a net bit depends on
        seen = set()
        found = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            if source[0] == "port":
                found.add("port " + source[1])
                continue
            _, name, pin = source
            if is_boundary(self.cells[name]["type"]):
                found.add(f"register {name} {pin}")
                continue
            for _, bits in self.inputs(name):
                stack.extend(bits)
        return found

    def endpoints(self):
        points = {}
        for name, cell in self.cells.items():
            if not is_boundary(cell["type"]):
                continue
            for pin, bits in self.inputs(name):
                for index, bit in enumerate(bits):
                    points[(name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    points[("port", port_bit(name, port, index), 0)] = bit
        return points

    def clock_source(self, bit):
        # Follow buffers back to a clock gate or a clock port
        while True:
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return ("port", source[1])
            _, name, pin = source
            cell = self.cells[name]
            if cell["type"].startswith("ICG"):
                return ("gate", name)
            if re.match(r"^(BUF|HB)", cell["type"]):
                bit = self.inputs(name)[0][1][0]
                continue
            return ("cell", name)


def port_bit(name, port, index):
    if len(port["bits"]) == 1 and not port.get("offset") and not port.get("upto"):
        return name
    return f"{name}[{index + port.get('offset', 0)}]"


def scan_twin(cell_type, twins):
    match = re.match(r"^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$", cell_type)
    if not match or match.group(1) not in twins:
        sys.exit(f"cone_patch: no scan twin for {cell_type}")
    return twins[match.group(1)] + "_" + match.group(2)


def braced(text):
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"cone_patch: name {text} cannot be written")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--top", default="nara_occ")
    parser.add_argument("--prefix", default="eco12")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    twins = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3", "DFFLQNx1": "SDFLx1"}

    print("cone_patch: reading the netlists")
    released = Netlist(load(options.released, options.top))
    patched = Netlist(load(options.patched, options.top))

    # Compare every endpoint's fan-in cone
    old_points = released.endpoints()
    new_points = patched.endpoints()
    removed = sorted({key[0] for key in old_points if key not in new_points and key[0] != "port"})
    if removed:
        sys.exit(f"cone_patch: {len(removed)} registers or macros of the release are gone: {removed[:10]}")
    added_cells = sorted({key[0] for key in new_points if key not in old_points and key[0] != "port"})
    functions = cell_functions(options.lib_dir)
    changed = []
    restructured = []
    for key in sorted(new_points):
        if key[0] in added_cells:
            continue
        if key not in old_points:
            sys.exit(f"cone_patch: endpoint {key} is new on a released cell")
        if key[1] == "CLK" or key[1] == "clk":
            old_source = released.clock_source(old_points[key])
            new_source = patched.clock_source(new_points[key])
            if old_source != new_source:
                sys.exit(f"cone_patch: the clock of {key[0]} moved from {old_source} to {new_source}")
            continue
        if released.signature(old_points[key]) == patched.signature(new_points[key]):
            continue
        # A cone that synthesis only rebuilt keeps its gates in the layout: it reads no new register, and gives
        # the same values over random vectors. Random values alone miss a change behind a rare select (a new
        # register read at one address), which the search for new registers among the cone's inputs catches.
        # A cone that synthesis rebuilt on other existing registers (a redundant input kept or dropped) keeps
        # its timed gates; three of the frame control's registers were so, and their copies missed setup by
        # 139 ps in a trial.
        reads_new = any(leaf.split()[0] == "register" and leaf.split()[1] in added_cells
                        for leaf in patched.leaves(new_points[key]))
        if not reads_new and released.value(old_points[key], functions) == patched.value(new_points[key], functions):
            restructured.append(key)
            continue
        changed.append(key)
    for name in added_cells:
        if not patched.cells[name]["type"].startswith("DFF"):
            sys.exit(f"cone_patch: new cell {name} ({patched.cells[name]['type']}) is not a plain flop")
    print(f"cone_patch: {len(added_cells)} new registers, {len(changed)} changed endpoints, {len(restructured)} "
          f"rebuilt by synthesis with equal values over {VECTORS} random vectors")

    # Collect the cones of the changed endpoints and of the new registers' inputs
    targets = [(key, new_points[key]) for key in changed]
    for name in added_cells:
        for pin, bits in patched.inputs(name):
            if pin == "CLK":
                continue
            for index, bit in enumerate(bits):
                targets.append(((name, pin, index), bit))
    # A gate output that the release already computes, by the same gates from the same registers, is taken
    # from the layout instead of being copied. Buffers and ties are left out, since the flow removes and adds
    # those.
    released_outputs = {}
    for name, cell in released.cells.items():
        if is_boundary(cell["type"]) or re.match(r"^(BUF|TIE|HB)", cell["type"]):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output" and isinstance(bits[0], int):
                released_outputs.setdefault(released.signature(bits[0]), (name, pin))
    reused = {}
    cone = set()
    stack = [bit for _, bit in targets]
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int):
            continue
        source = patched.driver.get(bit)
        if source is None:
            sys.exit(f"cone_patch: net bit {bit} has no driver")
        if source[0] != "cell":
            continue
        name = source[1]
        if is_boundary(patched.cells[name]["type"]) or name in cone or bit in reused:
            continue
        match = released_outputs.get(patched.signature(bit))
        if match is not None:
            reused[bit] = match
            continue
        cone.add(name)
        for _, bits in patched.inputs(name):
            stack.extend(bits)
    cone = sorted(cone)

    # Name the new cells and nets, and say where each input comes from
    cell_names = {name: f"{options.prefix}_cell_{index}" for index, name in enumerate(cone)}
    net_names = {}

    def reference(bit):
        if not isinstance(bit, int):
            sys.exit(f"cone_patch: constant {bit} in a cone, expected a tie cell")
        source = patched.driver[bit]
        if source[0] == "port":
            return "port " + braced(source[1])
        _, name, pin = source
        if bit in reused:
            return "pin " + braced(reused[bit][0]) + " " + reused[bit][1]
        if name in cell_names or name in added_cells:
            if bit not in net_names:
                net_names[bit] = f"{options.prefix}_net_{len(net_names)}"
            return "net " + braced(net_names[bit])
        return "pin " + braced(name) + " " + pin

    lines = []
    for name in cone:
        cell = patched.cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"cone_patch: pin {name}.{pin} has {len(bits)} bits")
            if cell["port_directions"][pin] == "output":
                bit = bits[0]
                if bit not in net_names:
                    net_names[bit] = f"{options.prefix}_net_{len(net_names)}"
                pins.append("{" + pin + " {net " + braced(net_names[bit]) + "}}")
            else:
                pins.append("{" + pin + " {" + reference(bits[0]) + "}}")
        lines.append(f"cell {braced(cell_names[name])} {cell['type']} {{{' '.join(pins)}}} {braced(name)}")
    for name in added_cells:
        cell = patched.cells[name]
        source = patched.clock_source(cell["connections"]["CLK"][0])
        if source is None or source[0] == "cell":
            sys.exit(f"cone_patch: new register {name} has no clock gate or clock port: {source}")
        output_bit = cell["connections"]["QN"][0]
        if output_bit not in net_names:
            net_names[output_bit] = f"{options.prefix}_net_{len(net_names)}"
        data = reference(cell["connections"]["D"][0])
        lines.append(f"flop {braced(name)} {scan_twin(cell['type'], twins)} {{{source[0]} {braced(source[1])}}} "
                     f"{{{data}}} {{net {braced(net_names[output_bit])}}}")
    for key, bit in targets:
        if key[0] in added_cells:
            continue
        if key[0] == "port":
            lines.append(f"output {braced(key[1])} {{{reference(bit)}}}")
        else:
            cell = patched.cells[key[0]]
            bits = cell["connections"][key[1]]
            pin = key[1] if len(bits) == 1 else f"{key[1]}[{key[2]}]"
            lines.append(f"endpoint {braced(key[0])} {pin} {{{reference(bit)}}}")

    with open(options.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    with open(options.report, "w") as channel:
        channel.write(f"new registers {len(added_cells)}\n")
        for name in added_cells:
            channel.write(f"  {name} {patched.cells[name]['type']}\n")
        channel.write(f"changed endpoints {len(changed)}\n")
        for key in changed:
            channel.write(f"  {key[0]} {key[1]} {key[2]}\n")
        channel.write(f"endpoints rebuilt by synthesis, kept {len(restructured)}\n")
        for key in restructured:
            channel.write(f"  {key[0]} {key[1]} {key[2]}\n")
        channel.write(f"gate outputs taken from the release {len(reused)}\n")
        channel.write(f"cone cells {len(cone)}\n")
        types = {}
        for name in cone:
            types[patched.cells[name]["type"]] = types.get(patched.cells[name]["type"], 0) + 1
        for cell_type in sorted(types):
            channel.write(f"  {cell_type} {types[cell_type]}\n")
    print(f"cone_patch: {len(cone)} cells in the cones, {len(reused)} gate outputs taken from the release, "
          f"{len(net_names)} new nets, wrote {options.out}")


if __name__ == "__main__":
    main()
