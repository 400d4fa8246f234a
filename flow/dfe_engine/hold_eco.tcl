# hold repair on the routed engine with extracted wires. the register tree comes out faster once extracted, while
# the SRAMs' delay-buffer tree does not, so SRAM B_DIN hold at the slow corner goes negative after routing
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_$corner.spef
}
report_worst_slack -min -digits 3

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
# an SRAM input that a new hold buffer cut from its diode gets one of its own (flow/common/block_diodes.tcl)
source [file join [file dirname [info script]] .. common block_diodes.tcl]
puts "hold_eco: [add_block_diodes eco_diode_ * 1] SRAM pin diodes added"
detailed_placement

# wires of every net on a new, moved or resized cell are rebuilt
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "hold_eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

# the rerouted nets can break the antenna rule again (engine-route-1 left coef_hold[26] at 243.6 against
# 200), so diodes are added and the router run again until the check is clean or three rounds have passed
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  incr rounds
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "hold_eco: $rounds antenna rounds"
filler_placement $::env(FILL_CELLS)

# metal fill of the engine's own, since the chip's fill does not reach inside it. The platform's 5 x 2 um
# shapes 1 um from the wires left Metal2 at 17.6% in engine-route-3, and 14.6% in the chip's windows over
# the engines, so smaller shapes go down to the kit's 1 um filler width at 0.45 um. TopMetal2 is the top's
set engine_rules $::env(RESULTS_DIR)/fill_engine.json
exec python3 [file dirname [info script]]/fill_rules.py $::env(FILL_CONFIG) $engine_rules TopMetal2
density_fill -rules $engine_rules
global_connect
check_placement
check_antennas

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
