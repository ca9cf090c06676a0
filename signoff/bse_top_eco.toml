include = "signoff/bse_top.limits.toml"
design = "designs/bse_top.json"
name = "bse_top_eco"

# four lanes of layout under the decks
patience = 4

[vars]
power_corner = "slow_1p08V_125C"
lane_views = "build/lane/views"

[files]
synth = "build/top/orfs/results/ihp-sg13g2/bse_top/base/1_2_yosys.v"
odb = "build/top_eco/6_final.odb"
gds = "build/top_eco/6_final.gds"

# TopMetal2 straps extended to the west and east edges, and nothing else
[frozen]
start = "build/top/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2"]
reason = "a metal-only ECO on the routed top changes the TopMetal2 supply straps and their pins alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# VDD and VSS alone: every other layer is frozen, and TopMetal2 carries no other net
[[goal]]
figure = "nets_rerouted"
max = 2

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
reason = "test_mode routes rst_n around the synchronizer to the clear of the distribution registers"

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
