import os

import pya

tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
