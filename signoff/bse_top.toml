include = "signoff/bse_top.limits.toml"
design = "designs/bse_top.json"

# four lanes of layout under the decks
patience = 4

[vars]
power_corner = "slow_1p08V_125C"
lane_views = "build/lane/views"
lane_report = "build/signoff/bse_lane/report.json"

[files]
synth = "build/top/orfs/results/ihp-sg13g2/bse_top/base/1_2_yosys.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bse_top.shift.sdc"]

# memories inside the hardened lane
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "bse_lane"
lef = "$lane_views/bse_lane.lef"
gds = "$lane_views/bse_lane.gds"
lib = { slow = "$lane_views/bse_lane_slow.lib", typical = "$lane_views/bse_lane_typ.lib", fast = "$lane_views/bse_lane_fast.lib" }
# the lane's whole run by default, and its typical-corner or idle run for those powers
report = "$lane_report"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's own flops become scan flops after synthesis, and chains 0 to 3 are stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset port is asynchronous and reaches only the synchronizer in u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode routes rst_n around the synchronizer to the clear of the distribution registers, and through u_cfg_sync.u_hclk_handshake_reset_mux to the clear of the hclk side of both transfers, which a tester pulses with both clocks held"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["shift"]
reason = "test_mode routes hresetn through u_cfg_sync.u_clk_handshake_reset_mux to the clear of the clk side of both transfers, which a tester pulses with both clocks held"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.config_request", "u_cfg_sync.config_acknowledge", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_*"]
reason = "held words that are loaded only on a synchronized request and stay stable until its acknowledge returns"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and every transfer is a single word with no wait state, so SEQ and NONSEQ are handled alike"

[[allow]]
what = "unread_input"
names = ["hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every writable field of the register map lies in bits 15:0, and bits that no field names ignore writes"

# Static drop and power judged at the slow corner, where the specification's targets hold;
# the sustained workload's typical-corner power is recorded by a run with
# -D power_corner=typ_1p20V_25C
[power]
corner = "$power_corner"
