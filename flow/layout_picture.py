"""Layout picture of a GDS, with the kit's layer colours: layout_picture.py GDS PNG [WIDTH [CELLS]]

CELLS is a list from flow/eco_cells.tcl. Each cell in it that is not removed gets a marker, a
square 12 um wide around it, so that an ECO's cells show at the picture's scale.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
cells = sys.argv[4] if len(sys.argv) > 4 else None

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.set_config("grid-visible", "false")
layout = view.cellview(0).layout()
top = layout.top_cell()

# ECO markers
if cells:
    marker = layout.layer(db.LayerInfo(1000, 0, "eco"))
    marked = 0
    for line in open(cells):
        fields = line.split()
        if fields[0] == "removed":
            continue
        x = (float(fields[3]) + float(fields[5])) / 2
        y = (float(fields[4]) + float(fields[6])) / 2
        top.shapes(marker).insert(db.DBox(x - 6, y - 6, x + 6, y + 6))
        marked += 1
    props = lay.LayerPropertiesNode()
    props.source = "1000/0"
    props.fill_color = 0xFF00FF
    props.frame_color = 0xFF00FF
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    print(f"layout_picture: {marked} cells marked")

view.max_hier()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
