# Layout picture

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(source, options, True)
view.clear_layers()

# Draw cells, macros, supply straps and pins, the last listed on top
styles = [
    ("OUTLINE", 0x6FA8DC, 0x2F5D8A, 0),
    ("M4.OBS", 0xB7B7B7, 0x434343, 0),
    ("M5", 0xF6B26B, 0xF6B26B, 0),
    ("M5.PIN", 0xE69138, 0xE69138, 0),
]
layout = view.active_cellview().layout()

# Drop the die outline, which would cover the cells
top = layout.top_cell()
for index in layout.layer_indexes():
    if layout.get_info(index).name == "OUTLINE":
        top.shapes(index).clear()

for name, fill, frame, pattern in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = pya.LayerPropertiesNode()
            node.source = f"{name}@1"
            node.source_layer_index = index
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, int(size), int(size))
print(f"image: wrote {png}")
