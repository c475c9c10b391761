# Layout picture for the README: a DEF with the kit's LEFs, drawn by KLayout
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_DFF*.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram7_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.max_hier()

# Cell and macro outlines, with the M5 to M7 straps faint behind them
shown = {"OUTLINE": "#303030", "M5": "#c8d8f0", "M6": "#f0d8c8", "M7": "#d0f0d0"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name or properties.name
    base = name.split(".")[0] if name else ""
    properties.visible = name in shown or (base in shown and "." not in name)
    if properties.visible:
        properties.fill_color = int(shown[base][1:], 16)
        properties.frame_color = int(shown[base][1:], 16)
        properties.dither_pattern = 1 if base == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 4 + 20))
