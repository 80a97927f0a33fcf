#!/usr/bin/env python3
"""Picture of the ECO's XOR shapes (dark red) over the ECO's GDS (grey)."""
import sys

import klayout.db as db
import klayout.lay as lay

xor_file, gds_file, image_file = sys.argv[1:4]

xor = db.Layout()
xor.read(xor_file)
box = xor.top_cell().dbbox()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds_file, True)
view.load_layout(xor_file, True)
view.max_hier()

# Base layout dimmed, differences on top
for layer in view.each_layer():
    if layer.source_cellview == 0:
        layer.dither_pattern = 1
        layer.fill_color = 0xD0D0D0
        layer.frame_color = 0xC0C0C0
    else:
        layer.dither_pattern = 0
        layer.fill_color = 0xD00000
        layer.frame_color = 0x800000

margin = 15
view.zoom_box(db.DBox(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin))
view.save_image(image_file, 900, 700)
print(f"XOR shapes within {box}")
