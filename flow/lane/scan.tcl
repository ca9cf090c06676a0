source flow/common/libraries.tcl
source flow/common/stage.tcl
read_corner_libraries slow
read_db $build/2_floorplan.odb
read_sdc constraints/bse_lane.func.sdc

# registers left out of the chains: reset-tree registers that load a constant, and
# synchronizer first stages
set excluded {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} continue
  set data [$inst findITerm D]
  set net [$data getNet]
  set constant 0
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
  }
  if {$constant || [string match "*stage1*" [$inst getName]]} {
    lappend excluded [$inst getName]
  }
}
puts "left out of the chains: $excluded"
foreach name $excluded {
  set_dont_touch [get_cells $name]
}

set_dft_config -max_chains 4 -clock_mixing no_mix
scan_replace

set plain {}
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master_name]} {
    incr scan
  } elseif {[string match sg13g2_df* $master_name]} {
    lappend plain [$inst getName]
  }
}
if {[lsort $plain] ne [lsort $excluded]} { error "plain flops other than the exclusions: [llength $plain]" }
foreach name $excluded {
  unset_dont_touch [get_cells $name]
}
puts "scan flops $scan, plain flops [llength $plain]"

# four chains in name order, so that every scan pin is driven from the start. They are
# ordered again by location once the lane is placed.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] connect $enable_net
    lappend flops $inst
  }
}
set flops [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
set chain_count 4
set chain_length [expr {int(ceil(double([llength $flops]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {
    [$flop findITerm SCD] connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {[llength [$tied_net getBTerms]] == 0 && [llength [$tied_net getITerms]] <= 1} {
    foreach iterm [$tied_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tied_net
  }
  puts "chain $chain: [expr {min($chain_length, [llength $flops] - $chain * $chain_length)}] flops"
}

write_db $build/3_scan.odb
