# ============================================================================
# routed_image.py : PNG of the routed top from its GDS
# ============================================================================
# Run as klayout -b -r flow/irqd/routed_image.py -rd gds=FILE -rd lyp=FILE
# -rd image=FILE.png. The slices and SRAMs are drawn by their outlines and
# pins alone, so that the top's own wiring stays readable.

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(lyp)

# The M7 to M9 mesh would cover the top's own wiring, so it is hidden
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer >= 70 or properties.source_layer < 0:
        properties.visible = False
        view.set_layer_properties(node, properties)
    node.next()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image, 2400, 1100)
print("routed_image: %s" % image)
