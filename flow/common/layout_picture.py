import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")

# cells by their Metal1, macros by their outline, bus pins and straps on Metal5
colors = {"Metal1": 0x6a8fc8, "Metal5": 0xc04040, "TopMetal1": 0xd8b040, "OUTLINE": 0x202020}
shown = view.begin_layers()
while not shown.at_end():
    layer = shown.current()
    name = layer.source.split("/")[0].split(" ")[0] if layer.source else layer.name
    base = name.split(".")[0]
    purpose = name.split(".")[1] if "." in name else ""
    visible = base in colors and purpose in ("", "PIN", "NET", "SPNET", "VIA")
    layer.visible = visible
    if visible:
        layer.fill_color = colors[base]
        layer.frame_color = colors[base]
        layer.dither_pattern = 0 if base == "Metal1" else 1
    shown.next()
view.zoom_fit()

width = int(size)
view.save_image(output, width, int(width * float(aspect)))
