include = "signoff/bse_lane.limits.toml"
design = "designs/bse_lane.json"

[vars]
power_corner = "slow_1p08V_125C"

[[mode]]
name = "func"
sdc = ["constraints/bse_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bse_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[files]
synth = "build/lane/orfs/results/ihp-sg13g2/bse_lane/base/1_2_yosys.v"
odb = "build/lane/6_final.odb"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and are stitched after floorplanning; the RTL only declares the ports"

[[allow]]
what = "unread_input"
names = ["cfg_bin_count[5]"]
reason = "at PATTERNS_PER_CYCLE 2 the last pass is cfg_bin_count - 1 taken to 5 bits, and for the legal counts 1 to 32 that value does not depend on bit 5 (32 - 1 and 0 - 1 are both 31 in 5 bits)"

# Lane port budgets, counted from the mean clock arrival, hold in all four positions and
# are derived in "Lane port budgets and floorplan". Drivers are the neighbour's output port
# buffer, and loads are 20 um of channel wire and the neighbour's input port buffer.

[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sin_*", "rin_*"]
modes = ["func"]
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["sout_*", "rout_*"]
modes = ["func"]
output_ns = [-0.1, 4.5]
load_ff = 10

[[timing.port]]
name = ["rst_n", "cfg_*"]
modes = ["func"]
input_ns = [0.1, 6.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [-0.1, 5.5]
load_ff = 10

[[timing.port]]
name = ["lane_id*", "test_mode", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.1, 3.91]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.1, 4.888]
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [-0.1, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Static drop and power judged at the slow corner, where the specification's targets hold;
# the sustained workload's typical-corner power is recorded by a run with
# -D power_corner=typ_1p20V_25C
[power]
corner = "$power_corner"
