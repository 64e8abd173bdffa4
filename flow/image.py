import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# cells as grey frames, macros by their M4 blockage, pins in red
styles = {"OUTLINE": (0x909090, 1), "M4.OBS": (0x3060c0, 0), "M5.PIN": (0xd02020, 0), "M4.PIN": (0xd02020, 0)}
for layer in view.each_layer():
    name = layer.source.split(" ")[0]
    layer.visible = name in styles
    if layer.visible:
        layer.fill_color, layer.dither_pattern = styles[name]
        layer.frame_color = layer.fill_color
view.zoom_fit()
view.save_image(out, int(width), int(height))
