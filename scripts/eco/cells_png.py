# Picture of the change's cells on the top
#
# Usage: klayout -zz -r scripts/eco/cells_png.py -rd cells=eco_cells.tsv -rd out=FILE.png [-rd width=900]
# Draws the die and the macros in grey, the cells of the ring node, the pose transfer, the frame control and the
# cull port each in its own colour, and the new cells in red on top, enlarged so that single cells show.

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "900"))
colours = {"die": 0xf0f0f0, "macro": 0xbdbdbd, "u_ring_node": 0x6baed6, "u_pose_cdc": 0x74c476,
           "u_frame_ctrl": 0xfd8d3c, "u_cull_port": 0x9e9ac8, "new": 0xe31a1c}
order = ["die", "macro", "u_ring_node", "u_pose_cdc", "u_frame_ctrl", "u_cull_port", "new"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco_cells")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(cells) as channel:
    next(channel)
    for line in channel:
        kind, name, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "new":
            box = box.enlarged(0.6, 0.6)
        top.shapes(layers[kind]).insert(box)

# Draw it through a GDS file beside the picture
gds = out.rsplit(".", 1)[0] + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, kind in enumerate(order):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
box = view.cellview(0).cell.dbbox()
view.zoom_box(box.enlarged(box.width() / 50, box.height() / 50))
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"cells_png: wrote {out}")
