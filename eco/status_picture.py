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
view.load_layout(os.environ["STATUS_DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# the north band around the ECO's cells, signal layers only
for layer in view.each_layer():
    name = layer.source
    layer.visible = not any(word in name for word in ("TopMetal", "TopVia"))
# each new cell ringed on a layer of its own, from the placement that the ECO's log gives
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(pya.LayerInfo(250, 0, "eco cells"))
for line in open(os.environ["STATUS_LOG"]):
    fields = line.split()
    if len(fields) == 6 and fields[0] == "eco:" and fields[3] == "at":
        x, y = float(fields[4]), float(fields[5])
        ring = pya.DBox(x - 3, y - 3, x + 9, y + 7)
        top.shapes(marker).insert(pya.DPolygon(ring).to_itype(layout.dbu).minkowski_sum(pya.Box(-300, -300, 300, 300), False))
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source.startswith("eco cells"):
        layer.fill_color = 0x00c000
        layer.frame_color = 0x00c000
        layer.dither_pattern = 1
        layer.width = 3
view.zoom_box(pya.DBox(4030, 1495, 4180, 1640))
view.save_image(os.environ["STATUS_IMAGE"], 1200, 1160)
