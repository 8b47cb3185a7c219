# ============================================================================
# gds_image.py : routed layout picture of a GDS
# ============================================================================

# Run in KLayout: klayout -b -rd gds=IN.gds -rd png=OUT.png -r flow/gds_image.py

import os

import pya

layers = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/KLayout/asap7.lyp"

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.load_layout(gds, layers, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Cell interiors, fill and the supply straps above M7 hide the signal
# routing, so only the routing layers M2 to M7 and their vias are shown.
shown = {(20, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0), (60, 0), (65, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = view.cellview(props.cellview()).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
view.save_image(png, 1600, 1080)
