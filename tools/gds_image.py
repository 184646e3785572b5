# Picture of the final GDS with the kit's layer colours, for the run records.
# Usage: klayout -z -rd gds_file=GDS -rd image_file=PNG [-rd layers=M1,M2,...] -r tools/gds_image.py
# The kit's layer properties are read from the platform at run time (FLOW_HOME).
import os
import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
properties_file = flow_home + "/platforms/asap7/KLayout/asap7.lyp"
if not os.path.exists(properties_file):
    raise RuntimeError("no layer properties at " + properties_file)
if not os.path.exists(gds_file):
    raise RuntimeError("no GDS at " + gds_file)

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(properties_file)
view.max_hier()

# LAYERS
# Only the named layers are shown; by default the routing layers M2 to M7, so that the
# wiring, not the cells' insides, makes the picture.
wanted = globals().get("layers", "M2,M3,M4,M5,M6,M7").split(",")
shown = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    # Names read "20 / 0 M2 drawing": number, datatype, layer and purpose.
    words = properties.name.split() if properties.name else []
    properties.visible = len(words) >= 5 and words[3] in wanted and words[4] == "drawing"
    shown += properties.visible
    view.set_layer_properties(layer, properties)
    layer.next()
if shown == 0:
    raise RuntimeError("none of the layers %s is in %s" % (wanted, properties_file))

view.zoom_fit()
view.save_image(image_file, 600, 780)
print("wrote %s with %d layers shown" % (image_file, shown))
