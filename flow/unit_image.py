import pya

# One layer a unit. Registers carry their unit's name, while gates of the flattened netlist do not, so gates are
# drawn grey and only registers show where each unit lies.
colors = {"macro": 0x606060, "logic": 0xd8d8d8, "u_ring": 0xd62728, "u_depth": 0x1f77b4, "u_setup": 0x17becf,
          "g_lane": 0x2ca02c, "u_queue": 0xff7f0e, "u_regs": 0x9467bd, "u_input": 0x8c564b, "u_broadcast": 0xbcbd22,
          "u_passthrough": 0xe377c2, "u_stall": 0x000000}
order = ["logic", "macro", "u_passthrough", "u_input", "u_broadcast", "u_regs", "u_queue", "u_setup", "u_depth",
         "g_lane", "u_ring", "u_stall"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("psu")
layer_of = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}
outline = layout.layer(100, 0)

with open(boxes) as source:
    for line in source:
        unit, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        box = pya.DBox(x0, y0, x1, y1)
        if unit == "die":
            top.shapes(outline).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                  pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 0.5))
        else:
            top.shapes(layer_of[unit]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for unit in order + ["die"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(unit) + 1}/0" if unit != "die" else "100/0"
    color = colors.get(unit, 0x000000)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"wrote {png}")
