import sys

import klayout.lay as lay

gds_file, image_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
height = int(sys.argv[4]) if len(sys.argv) > 4 else 700

view = lay.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
