#!/bin/sh
# restart under sta, which takes no script arguments, so they travel in the environment \
exec env FLAT_TIMING_ARGS="$*" FLAT_TIMING_ROOT="$(cd "$(dirname "$0")/.." && pwd)" sta -no_splash -exit -threads 3 "$0"

# usage: scripts/flat_timing.tcl CORNER MODE
# CORNER is slow or fast, MODE func or shift; one corner and mode a session

set arguments [expr {[info exists ::env(FLAT_TIMING_ARGS)] ? $::env(FLAT_TIMING_ARGS) : {}}]
set root [expr {[info exists ::env(FLAT_TIMING_ROOT)] ? $::env(FLAT_TIMING_ROOT) : [pwd]}]

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# layouts and sign-off runs of the variant; the ECO's runs are NAME_eco
set variant [expr {[info exists ::env(RELEASE_VARIANT)] ? $::env(RELEASE_VARIANT) : "base"}]
if {$variant ni {base eco}} {
  fail "RELEASE_VARIANT is $variant, not base or eco"
}
set suffix [dict get {base "" eco _eco} $variant]

set corner [lindex $arguments 0]
set mode [lindex $arguments 1]
if {[llength $arguments] != 2 || $corner ni {slow fast} || $mode ni {func shift}} {
  fail "usage: flat_timing.tcl slow|fast func|shift"
}
set build $root/build/scripts/flat_timing$suffix
file mkdir $build

# libraries of the corner
# the engine's abstract view is left out, so that the top links the engine's own netlist
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set io_lib [dict get {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C} $corner]
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_lib.lib \
  $kit/sg13g2_io/lib/sg13g2_io_$io_lib.lib]
foreach sram {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_lib.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
}

# Each level comes from signoff's output when a full run has written it, with its extracted SPEF.
# Otherwise its latest flow database is exported here, with wires estimated from placement.
set signoff_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set stages {3_place 4_1_cts 5_2_route 6_final}
set estimated 0
foreach level {dfe_engine interlocka} {
  set signoff_netlist $root/build/signoff/$level$suffix/layout/final.v
  set signoff_spef $root/build/signoff/$level$suffix/parasitics/$signoff_corner.spef
  if {[file readable $signoff_netlist]} {
    if {![file readable $signoff_spef]} {
      fail "$signoff_netlist has no SPEF at $signoff_spef"
    }
    dict set netlist $level $signoff_netlist
    dict set spef $level $signoff_spef
    puts "$level: $signoff_netlist with $signoff_spef"
    continue
  }

  # a stage older than the one before it is left over from an earlier run
  set results $root/build/$level/results/ihp-sg13g2/$level/$variant
  set database ""
  foreach stage $stages {
    set candidate $results/$stage.odb
    if {[file readable $candidate] && ($database eq "" || [file mtime $candidate] >= [file mtime $database])} {
      set database $candidate
    }
  }
  if {$database eq ""} {
    fail "no netlist for $level: neither $signoff_netlist nor a flow database in $results"
  }

  set export $build/export_$level.tcl
  set handle [open $export w]
  foreach library $libraries {
    puts $handle "read_liberty $library"
  }
  puts $handle "read_db $database"
  puts $handle "source \$::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl"
  puts $handle "estimate_parasitics -placement -spef_file $build/$level.spef"
  puts $handle "write_verilog $build/$level.v"
  close $handle
  file delete -force $build/$level.v $build/$level.spef
  if {[catch {exec openroad -exit -no_splash -threads 3 $export > $build/export_$level.log 2>@1}]} {
    fail "openroad could not export $database (see $build/export_$level.log)"
  }
  if {![file readable $build/$level.v] || ![file readable $build/$level.spef]} {
    fail "export of $database wrote no netlist or SPEF"
  }
  dict set netlist $level $build/$level.v
  dict set spef $level $build/$level.spef
  set estimated 1
  puts "$level: [file tail $database] exported, wires estimated from placement"
}

# netlists and parasitics
foreach library $libraries {
  read_liberty $library
}
read_verilog [dict get $netlist dfe_engine]
read_verilog [dict get $netlist interlocka]
link_design interlocka
foreach instance {u_eng_fwd u_eng_rev} {
  set cell [get_cells $instance]
  if {[llength $cell] != 1 || [get_property $cell is_hierarchical] != 1} {
    fail "$instance is not linked as the engine's netlist"
  }
}

# one flat SPEF
# Each net that crosses an engine pin must be one network under the top's net. Read separately, the top's
# D_NET of such a net replaces the engine's part, and the engine's driver sees only the top wire or nothing.
set flat_spef $build/flat_$corner.spef
if {[catch {exec python3 $root/scripts/flat_spef.py --top [dict get $spef interlocka] \
      --block [dict get $spef dfe_engine] u_eng_fwd u_eng_rev --output $flat_spef 2>@1} message]} {
  fail "cannot merge the SPEF files: $message"
}
puts $message

sta::redirect_string_begin
set read_error [catch {read_spef $flat_spef} read_result]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$read_error || !$read_result || [regexp -line {^(Warning|Error)} $text]} {
  fail "$flat_spef does not read cleanly: $read_result"
}

# annotation
# A driver may lack parasitics only when its net has no wire by nature: an output that drives no pin (the
# clock tree's dummy loads, unused SRAM outputs, an unloaded buffer), or a chip port together with the pad
# pins of its IO cell and of the bond pad, which is a black box, because the port sits on the pad.
proc wireless {name} {
  if {[string first / $name] < 0} {
    set pin [[sta::top_instance] find_pin $name]
  } else {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set others 0
  set ports 0
  set pads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other eq $pin || [$other is_hierarchical]} {
      continue
    }
    incr others
    if {[$other is_top_level_port]} {
      incr ports
      continue
    }
    set cell [[$other instance] liberty_cell]
    if {[$other port_name] eq "pad"
        && ($cell eq "NULL" || [string match sg13g2_io_* [[$cell liberty_library] name]])} {
      incr pads
    }
  }
  $iterator finish
  if {$others == 0} {
    return "no load"
  }
  set self_pad [expr {[$pin is_top_level_port] || [$pin port_name] eq "pad"}]
  if {$self_pad && $ports + $pads == $others && $ports + [$pin is_top_level_port] == 1} {
    return pad
  }
  return ""
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot read the parasitic annotation from: $text"
}
set section ""
set excused [dict create "no load" 0 pad 0]
set missing {}
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
  } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> driver]} {
    set class [wireless $driver]
    if {$class eq ""} {
      lappend missing $driver
    } else {
      dict incr excused $class
    }
  }
}
puts "parasitics: $unannotated drivers without, [dict get $excused "no load"] with no load and\
  [dict get $excused pad] on pad nets, $partial partially annotated"
if {[llength $missing] > 0 || $partial > 0} {
  puts $text
  fail "[llength $missing] drivers lack parasitics and $partial are partially annotated\
    (first: [lrange $missing 0 4])"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
set sdc $root/constraints/interlocka.sdc
if {![file readable $sdc]} {
  fail "no SDC at $sdc"
}
read_sdc $sdc

# clocks are propagated once both levels have a tree; before that they stay ideal
set tree_cells [llength [get_cells -hierarchical clkbuf*]]
set top_tree_cells [llength [get_cells clkbuf*]]
if {$top_tree_cells > 0 && $tree_cells > $top_tree_cells} {
  set_propagated_clock [all_clocks]
  set clocking propagated
} else {
  set clocking ideal
  puts "note: ideal clocks, at least one level has no clock tree"
}
if {$estimated} {
  puts "note: wires estimated from placement, not extracted"
}

# slack; hold must keep 20 ps, because the top's hold repair reads the engine's views, which differ from
# flat timing on the paths out of the engines
set floor [dict create setup 0.0 hold 0.020]
set failures 0
foreach check {setup hold} {
  set path_kind [dict get {setup max hold min} $check]
  sta::redirect_string_begin
  report_worst_slack -$path_kind -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+|INF)} $text -> wns]} {
    fail "cannot read the worst $check slack from: $text"
  }
  sta::redirect_string_begin
  report_tns -$path_kind -digits 3
  set text [sta::redirect_string_end]
  if {![regexp {tns (?:max |min )?(-?[0-9.]+)} $text -> tns]} {
    fail "cannot read the $check TNS from: $text"
  }
  if {$wns eq "INF"} {
    fail "no constrained $check path in mode $mode"
  }
  puts "FIGURE flat_${check}_wns_${mode}_${corner}_ns $wns"
  puts "FIGURE flat_${check}_tns_${mode}_${corner}_ns $tns"
  report_checks -path_delay $path_kind -digits 3
  if {$wns < [dict get $floor $check]} {
    incr failures
    puts "FAIL $check slack $wns ns, under [dict get $floor $check] ns"
    report_checks -path_delay $path_kind -group_path_count 3 -format end
  }
}

# Hold from the engines into the top, against the top's sign-off on the engine's views: the top's hold
# repair reads the views, so its margin must cover the difference
set top_facts $root/build/signoff/interlocka$suffix/timing/$mode/$signoff_corner/sta.tsv
if {!$estimated && [file readable $top_facts]} {
  set handle [open $top_facts]
  set compared 0
  set largest ""
  set worst ""
  foreach line [split [read $handle] \n] {
    set fields [split $line \t]
    if {[lrange $fields 0 2] ne {slack min hold} || ![regexp {^u_eng_(fwd|rev)/} [lindex $fields 6]]} {
      continue
    }
    lassign [lrange $fields 4 5] view_slack endpoint
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      fail "no pin $endpoint of $top_facts in the flat netlist"
    }
    set flat_slack [get_property $pin slack_min]
    if {![string is double -strict $flat_slack]} {
      fail "no hold slack at $endpoint"
    }
    set difference [expr {$view_slack - $flat_slack}]
    if {$largest eq "" || $difference > [lindex $largest 0]} {
      set largest [list $difference $endpoint]
    }
    if {$worst eq "" || $flat_slack < [lindex $worst 0]} {
      set worst [list $flat_slack $endpoint]
    }
    incr compared
  }
  close $handle
  if {$compared == 0} {
    fail "no hold path from an engine in $top_facts"
  }
  puts "FIGURE flat_boundary_hold_wns_${mode}_${corner}_ns [format %.3f [lindex $worst 0]] ([lindex $worst 1])"
  puts "FIGURE flat_boundary_hold_view_excess_${mode}_${corner}_ns [format %.3f [lindex $largest 0]]\
    ([lindex $largest 1], $compared endpoints)"
} else {
  puts "note: no comparison with the top's sign-off, which has not written $top_facts"
}

puts "clocks $clocking, [expr {$estimated ? "estimated" : "extracted"}] wires"
if {$failures > 0} {
  fail "slack under its floor in mode $mode at $corner"
}
puts "PASS flat_timing: $mode at $corner"
