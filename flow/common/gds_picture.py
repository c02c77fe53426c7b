"""Picture of a GDS, about 640 pixels wide: every drawn layer up to M7, so
that the M8 and M9 supply straps and the labels don't hide the cells.

Usage: $PYTHON_EXE gds_picture.py LAYOUT.gds PICTURE.png
"""

import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.add_missing_layers()
# ASAP7 layer numbers: M8 80, M9 90, pads 98 and above; labels on datatypes 200 and up
hidden = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if node.source_layer >= 80 or node.source_datatype >= 200:
        node.visible = False
        hidden += 1
    iterator.next()
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = 640
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
