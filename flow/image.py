import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# LAYOUT
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_64x256.lef",
]
lefdef.produce_special_routing = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# The supply grid is left out. The cells' M1 shows the placement, the macros' M4 obstructions their outlines,
# and the pins are drawn on top. Every other layer is hidden.
styles = {"M1": (0x3050b0, 0), "M4": (0xa0a0a0, 1), "M4.PIN": (0xff3030, 0), "M5.PIN": (0xff3030, 0),
          "M6.PIN": (0xff3030, 0)}

# A routed layout shows its signal wires instead, one colour for each layer, over the cells in grey.
if globals().get("routed") == "1":
    styles = {"M1": (0xd0d0d0, 0), "M2": (0x4060c0, 0), "M3": (0x40a040, 0), "M4": (0xd08020, 0),
              "M5": (0xc03030, 0), "M6": (0x8040a0, 0), "M7": (0x20a0a0, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split(" ")[0]
    properties.visible = name in styles
    if name in styles:
        color, dither = styles[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 2400, 1250)
print(f"wrote {png_file}")
