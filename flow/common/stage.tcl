set build [expr {[info exists ::env(LANE_BUILD)] ? $::env(LANE_BUILD) : "build/lane"}]
set synth_odb [expr {[info exists ::env(LANE_SYNTH_ODB)] ? $::env(LANE_SYNTH_ODB) : "$build/orfs/results/ihp-sg13g2/bse_lane/base/1_synth.odb"}]
if {![info exists ::env(LANE_UTILIZATION)]} { error "run the lane stages through make, which exports the flow settings" }
