# Repair on the routed top with extracted wires. Detailed routing lengthens some nets beyond their
# global-route estimate, and the SRAM input hold moves once extracted (top-route-2: 38 pins over their
# capacitance limit and hold -0.044 ns at SRAM address pins), so slew, capacitance and hold are repaired
# here and the touched nets routed again.
#
# It runs twice, each round on its own extraction (extract.tcl): ECO_ROUND = 1 from 5_route to 5_5_route_eco,
# and ECO_ROUND = 2 from 5_5_route_eco to 6_1_fill. The second round is there because a round times the nets
# that it edits on wire-load models: in top-route-10, with one round, a hold buffer cut the load of
# u_soft_buffer.fwd_wdata_q[23] from 67 to 37 fF, and hold at A_DIN[23] of u_sram_fwd fell from the 0.083 ns
# that the round saw to 0.011 ns at fast in sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
set rounds [dict create 1 {5_route 5_5_route_eco} 2 {5_5_route_eco 6_1_fill}]
if {![dict exists $rounds $round]} {
  error "route_eco: ECO_ROUND $round is not one of [dict keys $rounds]"
}
lassign [dict get $rounds $round] source_db result_db
load_design $source_db.odb $source_db.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts "route_eco: round $round, $source_db to $result_db"

# The trunk's nets keep their wires and cells, since a rerouted trunk net was left open in top-route-4
set trunk_nets [dict create]
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    dict set trunk_nets [$net getName] $net
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
puts "route_eco: [dict size $trunk_nets] trunk nets held"

# cells and places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Once incremental routing has started, the repair finds no parasitics for the nets it edits and falls
# back on wire-load models (EST-0027), and top-route-4 kept 900 um nets on sg13g2_buf_1. A repair on
# placement estimates (top-route-5) inserted more cells than the decap-filled rows could legalize. So the
# drivers of pins over their slew or capacitance limit are listed here on the heavier copy of the extracted
# wires, and each is swapped for a stronger cell of its kind once incremental routing has started
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${source_db}_margin.spef
}
report_check_types -max_slew -max_capacitance -max_fanout
with_output_to_variable checks {report_check_types -max_slew -max_capacitance -violators}
set weak {}
foreach line [split $checks "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "route_eco: no pin $pin_name from report_check_types"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
      dict set weak [$inst getName] [list $inst $cell $net [sta::sta_to_db_pin $driver]]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set weak [get_full_name $driver] [list $inst $cell $net [sta::sta_to_db_pin $driver]]
    }
  }
}

# timing and hold repair on each corner's copy of the extracted wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/${source_db}_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# The next drive up of the same kind, at most 8. The drivers are listed on wires 30% heavier than
# extracted, so one step covers them, and the wider cells of a larger step found no room in the packet
# buffer channels (top-route-9)
proc stronger_cell {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 9
  foreach lib_cell [get_lib_cells -quiet ${stem}_*] {
    if {[regexp {_([0-9]+)$} [get_name $lib_cell] -> other] && [get_name $lib_cell] eq "${stem}_$other" \
        && $other > $drive && $other < $best_drive} {
      set best [get_name $lib_cell]
      set best_drive $other
    }
  }
  return $best
}

# A point on the way from a driver pin to the centre of its loads, at most reach um from the pin
proc toward_loads {iterm net reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [$net getITerms] {
    if {$other ne $iterm && [lindex [$other getAvgXY] 0]} {
      lassign [$other getAvgXY] found other_x other_y
      set sum_x [expr {$sum_x + $other_x}]
      set sum_y [expr {$sum_y + $other_y}]
      incr count
    }
  }
  if {$count == 0} {
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set dx [expr {$sum_x / $count - $x}]
  set dy [expr {$sum_y / $count - $y}]
  set length [expr {hypot($dx, $dy)}]
  set step [expr {$length > $reach * $dbu ? $reach * $dbu / $length : 0.5}]
  return [list [expr {($x + $step * $dx) / $dbu}] [expr {($y + $step * $dy) / $dbu}]]
}

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# The root clock's free registers levelled on the extracted wires, in the first round (see clock_level.tcl),
# into a window of 0.48 ns: the core skew limit of 0.6 ns less room for the gated registers and engines that
# lie outside it and for the second round's hold buffers
set clock_nets {}
if {$round == 1} {
  source [file join [file dirname [info script]] clock_level.tcl]
  set clock_nets [level_clock_registers clk_tap 0.48 150 8]
}
set sized 0
set buffered 0
foreach item [dict values $weak] {
  lassign $item inst cell net iterm
  set master_name [[$inst getMaster] getName]
  set stronger ""
  if {![[$inst getMaster] isBlock]} {
    set stronger [stronger_cell $master_name]
  }
  if {$stronger ne ""} {
    replace_cell $cell $stronger
    incr sized
    continue
  }

  # a cell with no stronger kind gets a sg13g2_buf_8 beside it, and an SRAM pin one just outside its halo
  if {[[$inst getMaster] isBlock]} {
    set location [toward_loads $iterm [$iterm getNet] [expr {$::env(SRAM_HALO) + 5}]]
  } else {
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  incr buffered
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
    -buffer_name eco_drive_$buffered -net_name eco_drive_net_$buffered
}
puts "route_eco: [dict size $weak] drivers of pins over their slew or capacitance limit, $sized sized up, $buffered buffered"

# No repair_design here: on the nets it edits it finds no parasitics and falls back on wire-load models, and
# one of its buffers drove 307 fF against 300 in sign-off (trial of this ECO on top-route-9's routing).
# The SRAM inputs get 0.03 ns more hold margin than the rest, since sign-off read 0.04 ns less than this
# repair at u_soft_buffer.u_sram_fwd A_DIN[23] at fast, where the SRAM's hold time follows the input slew.
set sram_clock_pins [get_pins -quiet *u_macro/A_CLK]
if {[llength $sram_clock_pins] != 6} {
  error "route_eco: expected the 6 SRAM clock pins, found [llength $sram_clock_pins]"
}
set_clock_uncertainty -hold 0.08 $sram_clock_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# A new hold buffer with one load goes beside that load. The repair puts it on the driver's side, and in
# top-route-11 that was the full channel between the engines, from which legalization moved hold5775 166 um.
# Where the load lies over 250 um from every spare cluster, the buffer goes to the point nearest the load on
# the way to its driver that lies within 250 um of one, since the spare clusters cover only the cells placed
# before them: beside its engine pin in the gap west of the forward engine, hold5855 lay 355.6 um from the
# nearest cluster in a trial.
set cluster_places [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> number]} {
    lassign [$inst getLocation] x y
    dict lappend cluster_places $number [list $x $y]
  }
}
set cluster_centres {}
dict for {number places} $cluster_places {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lappend cluster_centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
proc near_cluster {x y} {
  set limit [expr {250 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach centre $::cluster_centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $limit} {
      return 1
    }
  }
  return 0
}
set ::cluster_centres $cluster_centres
set beside_load 0
set toward_driver {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lappend loads $other
        }
      }
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver $other
        }
      }
    }
  }
  if {[llength $loads] == 1 && [lindex [[lindex $loads 0] getAvgXY] 0]} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {![near_cluster $x $y] && $driver ne "NULL" && [lindex [$driver getAvgXY] 0]} {
      lassign [$driver getAvgXY] found driver_x driver_y
      for {set step 1} {$step <= 10} {incr step} {
        set point_x [expr {round($x + ($driver_x - $x) * $step / 10.0)}]
        set point_y [expr {round($y + ($driver_y - $y) * $step / 10.0)}]
        if {[near_cluster $point_x $point_y]} {
          lappend toward_driver [format "%s %d0%%" [$inst getName] $step]
          set x $point_x
          set y $point_y
          break
        }
      }
    }
    $inst setLocation $x $y
    incr beside_load
  }
}
puts "route_eco: $beside_load new hold buffers moved beside their one load, [llength $toward_driver] of them toward their driver to lie near a spare cluster ($toward_driver)"

# A buffer that a repair put between a block pin and its diode leaves the pin on a net with no diode, so each
# such pin gets one here (flow/common/block_diodes.tcl). The diodes are new cells, legalized and routed below
source [file join [file dirname [info script]] .. common block_diodes.tcl]
puts "route_eco: [add_block_diodes eco${round}_diode_ * 1] block pin diodes added"

# Room for the new and resized cells: fill and decap cells within 20 um of each are removed, and the
# other decap cells stay, since decap cells placed after routing break M1.b beside the router's Metal1
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set new_boxes {}
set placed_at [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    dict set placed_at $name [list $x $y]
    lappend new_boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach area $new_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      dict unset before [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "route_eco: [llength $new_boxes] new or resized cells, $removed fill and decap cells removed beside them"

# A cell sized up in a full row pushes its neighbours along the row into the gaps that the fill left, since
# the packet buffer channels have no free site for a wider register and legalization there evicted one
# register 579 um (top-route-9). Clock tree, trunk and held cells are never pushed.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc pushable {inst} {
  expr {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch] && ![drives_clock $inst]
    && [[$inst getMaster] getType] ne "BLOCK"}
}
proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      return $box
    }
  }
  return ""
}
# cells of one row in x order, by their left edge
proc row_cells {y x0 x1} {
  set found {}
  foreach inst [dict get $::row_index $y] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend found [list [$box xMin] $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
}
# shift the cells right of (or left of) the grown cell until the overlap is absorbed by a gap
proc push_row {block inst side} {
  set box [$inst getBBox]
  set row [row_at $block [$box xMin] [$box yMin]]
  if {$row eq ""} {
    return 0
  }
  set reach 60000
  set cells [row_cells [$box yMin] [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  set moves {}
  if {$side eq "right"} {
    set edge [$box xMax]
    foreach other [lrange $cells [expr {[lsearch -exact $cells $inst] + 1}] end] {
      set other_box [$other getBBox]
      if {[$other_box xMin] >= $edge} {
        break
      }
      if {![pushable $other] || $edge + [$other_box getDX] > [$row xMax]} {
        return 0
      }
      lappend moves $other $edge
      set edge [expr {$edge + [$other_box getDX]}]
    }
    if {$edge > [$row xMax] || $edge > [$box xMax] + $reach / 2} {
      return 0
    }
  } else {
    # the grown cell itself moves left by its overlap, and its left neighbours after it
    set index [lsearch -exact $cells $inst]
    set right_limit [$row xMax]
    if {$index + 1 < [llength $cells]} {
      set right_limit [[[lindex $cells [expr {$index + 1}]] getBBox] xMin]
    }
    set overlap [expr {[$box xMax] - $right_limit}]
    if {$overlap <= 0} {
      return 1
    }
    set edge [expr {[$box xMin] - $overlap}]
    lappend moves $inst $edge
    foreach other [lreverse [lrange $cells 0 [expr {$index - 1}]]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] <= $edge} {
        break
      }
      if {![pushable $other]} {
        return 0
      }
      set edge [expr {$edge - [$other_box getDX]}]
      lappend moves $other $edge
    }
    if {$edge < [$row xMin] || $edge < [$box xMin] - $reach / 2} {
      return 0
    }
  }
  foreach {other x} $moves {
    $other setLocation $x [[$other getBBox] yMin]
  }
  return 1
}
set ::row_index [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    dict lappend ::row_index [[$inst getBBox] yMin] $inst
  }
}
set pushed 0
set unpushed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[push_row $block $inst right] || [push_row $block $inst left]} {
    incr pushed
  } else {
    lappend unpushed $name
  }
}
puts "route_eco: $pushed resized cells made room in their rows, [llength $unpushed] left to legalization ($unpushed)"

# only new and resized cells move, so that routed clock nets stay as they are (a moved engine clock buffer
# reopened the trunk net, whose reroute left an open)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Where the locked neighbours leave no room, the cells around the new and resized ones are freed in widening
# rings. Freeing every cell at once (top-route-9) let legalization push registers up to 579 um from their
# SRAM pins. Clock tree cells stay, since their nets must keep their wires (a rerouted clk_core shorted to
# the clk pad in top-route-4)
# Fill and decap cells in the widening rings go too, since freed cells cannot move into sites that they hold:
# in a trial of this release's base, two eco_drive buffers of the second round in the channel between
# packet buffers 0 and 1 stopped legalization (DPL-0036) with every cell but the clock tree's freed
proc remove_spacers_near {boxes reach locked_name} {
  upvar $locked_name locked
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
        dict set removed $inst 1
        break
      }
    }
  }
  set locked [lmap inst $locked {expr {[dict exists $removed $inst] ? [continue] : $inst}}]
  foreach inst [dict keys $removed] {
    odb::dbInst_destroy $inst
  }
  return [dict size $removed]
}
set legalized [expr {![catch {detailed_placement} message]}]
foreach ring {10 30 80 150} {
  if {$legalized} {
    break
  }
  set reach [expr {$ring * [$block getDbUnitsPerMicron]}]
  set spacers [remove_spacers_near $new_boxes $reach locked]
  set freed 0
  foreach inst $locked {
    if {[$inst getPlacementStatus] ne "LOCKED" || [drives_clock $inst] || [$inst isDoNotTouch]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $new_boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  puts "route_eco: legalization failed ($message), $freed cells within $ring um of the cleared areas freed and $spacers fill and decap cells removed"
  set legalized [expr {![catch {detailed_placement} message]}]
}
if {!$legalized} {
  puts "route_eco: legalization failed ($message), every cell but the clock tree's freed"
  foreach inst $locked {
    if {![drives_clock $inst] && ![$inst isDoNotTouch]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# displacement of the new and resized cells
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_at $name]} {
    lassign [dict get $placed_at $name] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([$block getDbUnitsPerMicron])}]
    if {$moved > $farthest} {
      set farthest $moved
      set farthest_name $name
    }
  }
}
puts "route_eco: new and resized cells moved up to [format %.1f $farthest] um in legalization ($farthest_name)"

# wires of every net on a new, moved or resized cell are rebuilt
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $trunk_nets [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $touched] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/${result_db}_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left by routing and by this repair. The decap cells leave no room for diodes, so fill and decap
# cells within 50 um of each gate on a violating net are removed first, which also clears the rows beside
# an SRAM pin's 40 um halo (the flow's own repair after detailed routing is off for this reason)
set reach [expr {50 * [$block getDbUnitsPerMicron]}]
set report $::env(REPORTS_DIR)/${result_db}_antennas.rpt
set rounds 0
while {[check_antennas -report_file $report] > 0 && $rounds < 3} {
  incr rounds
  set file [open $report]
  set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
  close $file
  if {[llength $nets] == 0} {
    error "route_eco: check_antennas found violations but $report names no net"
  }
  set gates {}
  foreach {line name} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_eco: no net $name from $report"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend gates [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach area $gates {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  puts "route_eco: round $rounds, [expr {[llength $nets] / 2}] nets over the antenna rule, $removed fill and decap cells removed"
  # the diodes go into the cleared rows and nothing else moves
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set failed [catch {repair_antennas -ratio_margin 30} message]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "route_eco: antenna repair stopped ($message), the violations stay"
    break
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${result_db}_drc.rpt -droute_end_iter 64 -verbose 1
}
puts "route_eco: $rounds antenna rounds"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

write_db $::env(RESULTS_DIR)/$result_db.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$result_db.sdc
