import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF_FILE"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Placement pictures draw cells by their threshold implant; routed pictures draw the signal
# wires by layer. Macros are drawn by their M4 obstruction in both.
if os.environ.get("PICTURE", "cells") == "routing":
    colors = {
        "M2": 0x4169e1,
        "M3": 0x2e8b57,
        "M4": 0xdc143c,
        "M5": 0xff8c00,
        "M6": 0x8a2be2,
        "M7": 0x000000,
        "M4.OBS": 0x808080,
    }
else:
    colors = {
        "LVTN.OBS": 0x2e8b57,
        "RVTN.OBS": 0x4169e1,
        "SLVTN.OBS": 0xdc143c,
        "M4.OBS": 0x808080,
        "PLACEMENT_BLK": 0xffa500,
    }
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source.split()[0]
    color = colors.get(name)
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if name.endswith("VTN.OBS") or name[1:].isdigit() else 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG_FILE"], 1600, 1000)
