# Layout picture from a routed GDS
#
# Usage: klayout -zz -r scripts/gds_png.py -rd gds=FILE.gds -rd out=FILE.png [-rd width=600]
# Draws the routing layers M2 to M7 of the whole hierarchy, each in its own colour, on a white ground. M1, the
# cell outlines and the supply layers M8 and M9 are left out, since they would hide the rest at this size.

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "600"))
layers = [(20, 0x9ecae1), (30, 0x6baed6), (40, 0x74c476), (50, 0xfd8d3c), (60, 0xe6550d), (70, 0x756bb1)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for number, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
box = view.cellview(0).cell.dbbox()
view.zoom_box(box.enlarged(box.width() / 50, box.height() / 50))
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}) from {gds}")
