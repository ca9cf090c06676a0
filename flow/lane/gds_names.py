import pya

# The lane's via cells take the lane's name, so that no via cell of the top's GDS shares a name
# with one of the lane's when the two are merged.
layout = pya.Layout()
layout.read(gds)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "bse_lane_" + cell.name
        renamed += 1
layout.write(gds)
print(f"via cells renamed: {renamed}")
