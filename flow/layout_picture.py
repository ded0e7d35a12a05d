import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
height = int(sys.argv[4]) if len(sys.argv) > 4 else 700

# the signal layers M2 to M7 of the kit's GDS map, so that wells and implants do not cover the routing
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
view.zoom_fit()
view.save_image(image_file, width, height)
