# ============================================================================
# gds_image.py : picture of a level's GDS
# ============================================================================
# Run as klayout -b -r gds_image.py -rd gds=FILE -rd layers=FILE.lyp
# -rd image=FILE.png. The empty SRAM cells of the kit draw as outlines only.

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.save_image(image, 2400, 1200)
