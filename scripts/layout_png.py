# Layout picture from instance boxes
#
# Usage: klayout -zz -r scripts/layout_png.py -rd boxes=FILE.txt -rd out=FILE.png [-rd width=600]
# The boxes come from scripts/layout_boxes.tcl, and each group of instances gets its own colour.

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "600"))
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
           0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None

# Draw each box on its group's layer
for line in open(boxes):
    fields = line.split()
    group = fields[0]
    x0, y0, x1, y1 = (float(value) for value in fields[1:5])
    if group == "die":
        die = db.DBox(x0, y0, x1, y1)
        continue
    if group not in layers:
        number = len(layers) + 1
        layers[group] = (number, layout.layer(number, 0, group))
    top.shapes(layers[group][1]).insert(db.DBox(x0, y0, x1, y1))
outline = layout.layer(0, 0, "die")
top.shapes(outline).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.right, die.bottom),
                                     db.DPoint(die.right, die.top), db.DPoint(die.left, die.top),
                                     db.DPoint(die.left, die.bottom)], die.width() / 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# Colour the groups, macros in grey
for index, group in enumerate(sorted(layers)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[group][0]}/0"
    colour = 0x909090 if group.startswith("macro") else palette[index % len(palette)]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "0/0"
properties.fill_color = 0x000000
properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), properties)
view.zoom_box(die.enlarged(die.width() / 50, die.height() / 50))

height = max(1, int(width * die.height() / die.width()))
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}), groups: {', '.join(sorted(layers))}")
