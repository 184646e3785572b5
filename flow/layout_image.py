import os
import pya

platform = os.environ["PLATFORM_DIR"] + "/lef/"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + macro + ".lef" for macro in ("fakeregfile_64x64", "fakeregfile_32x46", "fakeram_256x64", "fakeram7_64x256")]

# LOAD
# Wires are left out, so the picture shows the cells, macros and pins.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
shown = ("OUTLINE", "M1", "M4", "M4.PIN", "M5.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source.split(" ")[0] in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(image_file, 480, 620)
