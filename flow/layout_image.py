import pya

# ROUTING LAYERS ONLY
# Cells, fill and the lower metals would cover everything at this scale.
shown = {(40, 0): 0x2f6fd0, (50, 0): 0xd04040, (60, 0): 0x30a050, (70, 0): 0xc08020}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    colour = shown.get((info.layer, info.datatype))
    if colour is None:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
