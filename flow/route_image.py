import pya

# M2 to M5 in their own colours and the M9 straps faint. M6 and M7 are left out,
# since their power straps would cover the signal wires.
colors = {20: 0x4060d0, 30: 0x30a030, 40: 0xd04040, 50: 0xe0a020, 90: 0xb0b0b0}

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
view.add_missing_layers()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    number = properties.source_layer
    properties.visible = properties.source_datatype == 0 and number in colors
    if properties.visible:
        properties.fill_color = colors[number]
        properties.frame_color = colors[number]
        properties.dither_pattern = 1 if number == 90 else 0
        properties.transparent = number == 90
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
