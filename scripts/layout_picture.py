"""Picture of a routed layout for the README, run as:
klayout -zz -rd layout_def=LAYOUT.def -rd png=OUT.png -rd lef_dir=LEF_DIR -r scripts/layout_picture.py
"""

import pya

# Layout
lef_names = ["asap7_tech_1x_201209.lef"]
lef_names += [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
lef_names += ["fakeregfile_64x64.lef", "fakeregfile_32x46.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{lef_dir}/{name}" for name in lef_names]
config.produce_cell_outlines = True
# The grid goes on a datatype of its own, so that it can be left out of the
# picture and the signal wires show.
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_def, options, True)
view.max_hier()
view.zoom_fit()

# Macro keep-outs in grey, with the vertical signal wires of M5 and M7 over
# them. The other layers would cover the die at this size.
shown = {"PLACEMENT_BLK": (0xb8b8b8, 0), "M5": (0xe08000, 1), "M7": (0x0060d0, 1)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source.split()[0].strip("'")
    properties.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
    view.set_layer_properties(layers, properties)
    layers.next()

view.save_image(png, 900, 620)
