# Picture of the routed layout from its GDS, drawn with the kit's layer colours
# klayout -zz -rd gds_file=... -rd out_file=... -rd width=... -r flow/routed_image.py

import os

import pya

properties = os.environ['PDK_ROOT'] + '/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp'
view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
index = view.load_layout(gds_file, True)
view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()
layout = view.cellview(index).layout()
box = layout.top_cell().dbbox()
pixels_x = int(width)
pixels_y = max(200, int(pixels_x * box.height() / box.width()))
view.save_image(out_file, pixels_x, pixels_y)
print('wrote %s (%d x %d) of %s, %.2f x %.2f um' % (out_file, pixels_x, pixels_y, gds_file, box.width(), box.height()))
