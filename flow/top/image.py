import os
import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    os.path.join(os.environ["LANE_VIEWS"], "bse_lane.lef"),
]

view = pya.LayoutView()
view.load_layout(os.environ.get("TOP_DEF", os.path.join(os.environ["TOP_BUILD"], "5_place.def")), options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
# an optional window in um, "x0 y0 x1 y1"
if os.environ.get("TOP_IMAGE_BOX"):
    x0, y0, x1, y1 = (float(value) for value in os.environ["TOP_IMAGE_BOX"].split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))

# supply straps hide the cells, so only the signal and pin layers and the outlines are shown
for layer in view.each_layer():
    name = layer.source
    layer.visible = not any(word in name for word in ("TopMetal", "TopVia"))
size = [int(value) for value in os.environ.get("TOP_IMAGE_SIZE", "2400 760").split()]
view.save_image(os.environ["TOP_IMAGE"], *size)
