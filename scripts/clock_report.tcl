#!/bin/sh
# restart under openroad, which takes no script arguments, so they travel in the environment \
exec env CLOCK_REPORT_ARGS="$*" CLOCK_REPORT_ROOT="$(cd "$(dirname "$0")/.." && pwd)" openroad -exit -no_splash -threads 3 "$0"

# usage: scripts/clock_report.tcl LEVEL DATABASE [-corner slow|typ|fast] [-spef FILE]

set arguments [expr {[info exists ::env(CLOCK_REPORT_ARGS)] ? $::env(CLOCK_REPORT_ARGS) : {}}]
set root [expr {[info exists ::env(CLOCK_REPORT_ROOT)] ? $::env(CLOCK_REPORT_ROOT) : [pwd]}]
set usage "usage: clock_report.tcl LEVEL DATABASE \[-corner slow|typ|fast\] \[-spef FILE\]"

proc fail {message} {
  puts "FAIL clock_report: $message"
  exit 1
}

set level [lindex $arguments 0]
set database [lindex $arguments 1]
set corner slow
set spef ""
foreach {option value} [lrange $arguments 2 end] {
  switch -- $option {
    -corner { set corner $value }
    -spef { set spef $value }
    default { fail $usage }
  }
}
if {$level ni {interlocka dfe_engine} || $database eq "" || $corner ni {slow typ fast}} {
  fail $usage
}

# libraries of the corner
set stdcell_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set io_lib [dict get {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_lib.lib]
if {$level eq "dfe_engine"} {
  lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_lib.lib
} else {
  # the ECO'd top is timed with the ECO'd engine's views
  set variant [expr {[info exists ::env(RELEASE_VARIANT)] ? $::env(RELEASE_VARIANT) : "base"}]
  if {$variant ni {base eco}} {
    fail "RELEASE_VARIANT is $variant, not base or eco"
  }
  set default_views $root/build/dfe_engine/[dict get {base abstract eco abstract_eco} $variant]
  set engine_views [expr {[info exists ::env(ENGINE_VIEWS)] ? $::env(ENGINE_VIEWS) : $default_views}]
  set engine_view $engine_views/dfe_engine_$corner.lib
  lappend libraries $kit/sg13g2_io/lib/sg13g2_io_$io_lib.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_lib.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_$sram_lib.lib \
    $engine_view
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}

if {![file readable $database]} {
  fail "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# The flow's tree builder names its buffers clkbuf_*. Without them the arrivals below would be those of
# one pad driving every clock pin, which means nothing.
set tree_cells 0
set hold_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf* $name]} {
    incr tree_cells
  } elseif {[string match hold* $name]} {
    lappend hold_cells $inst
  }
}
puts "FIGURE clock_tree_cells $tree_cells"
if {$tree_cells == 0} {
  fail "no clock tree in $database (no clkbuf cells); run after clock tree synthesis"
}

# constraints and parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set sdc $root/constraints/$level.sdc
if {![file readable $sdc]} {
  fail "no SDC at $sdc"
}
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
  if {![file readable $spef]} {
    fail "no SPEF at $spef"
  }
  read_spef $spef
} else {
  puts "note: wires estimated from placement, no SPEF given"
  estimate_parasitics -placement
}

# engine insertion from its view
# the view carries the partition's own tree as min and max clock_tree_path arcs on its clk pin
set internal_min 0.0
set internal_max 0.0
if {$level eq "interlocka"} {
  set handle [open $engine_view]
  set text [read $handle]
  close $handle
  set clock_pin [string first {pin("clk")} $text]
  if {$clock_pin < 0} {
    fail "$engine_view has no clk pin"
  }
  set text [string range $text $clock_pin end]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;[^\}]*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      fail "$engine_view has no ${kind}_clock_tree_path arc on clk"
    }
    set internal_$kind $value
  }
  puts [format "engine view %s: internal insertion %.3f to %.3f ns (Liberty clock_tree_path arcs)" \
    [file tail $engine_view] $internal_min $internal_max]
  if {$internal_max <= 0.0} {
    fail "$engine_view gives no internal insertion; the view was written before the engine's clock tree"
  }
}

# clock pins by group
set sinks [all_registers -clock_pins]
if {$level eq "interlocka"} {
  foreach pin [get_pins {u_eng_fwd/clk u_eng_rev/clk}] {
    if {[lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}
# registers clocked straight from the trunk's tap for their output budget (the status registers) are
# reported as a group of their own and left out of the core skew
# reported as a group of their own and left out of the core skew; a local buffer that the flow put beside
# a register far from its clock driver counts as part of the register's own wire
proc tap_clocked {instance} {
  set iterm [$instance findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match clkbuf_local_* [[$driver getInst] getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  # a local buffer may be fed from the trunk net ahead of the tap, level with the tap's driver
  return [expr {$net ne "NULL" && ([$net getName] eq "clk_tap" || [string match clk_trunk_* [$net getName]])}]
}

# registers behind a clock gate, found by following their clock net up through the tree's buffers
proc gated {instance} {
  set iterm [$instance findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set group_clock {}
set group_low {}
set group_high {}
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set db_instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set instance [$db_instance getName]
  set master [$db_instance getMaster]
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_property $clock name]
  }
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    fail "$name is reached by several clocks ($clocks)"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at $name ($arrival)"
  }

  set low $arrival
  set high $arrival
  if {[$master getName] eq "dfe_engine"} {
    set group $instance
    set low [expr {$arrival + $internal_min}]
    set high [expr {$arrival + $internal_max}]
  } elseif {[$master isBlock]} {
    set group srams
  } elseif {[tap_clocked $db_instance]} {
    set group tap
  } elseif {$clocks eq "clk" && [gated $db_instance]} {
    set group gated_flops
  } elseif {$clocks eq "clk"} {
    set group flops
  } else {
    set group flops_$clocks
  }
  dict set group_of $instance $group
  dict set group_clock $group $clocks
  dict lappend group_low $group $low
  dict lappend group_high $group $high
}
puts "FIGURE unclocked_sinks $unclocked"

set expected [dict get {dfe_engine {flops gated_flops srams} interlocka {flops gated_flops flops_smp_clk srams u_eng_fwd u_eng_rev}} $level]
foreach group $expected {
  if {![dict exists $group_clock $group]} {
    fail "no clock pins in group $group"
  }
}

# hold buffers by the group they feed
# a chain of hold cells is followed to its first other load
set cell_area 0
set hold_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"
      && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
foreach inst $hold_cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set group logic
  set current $inst
  for {set step 0} {$step < 100} {incr step} {
    set output [lindex [lmap iterm [$current getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      break
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![string match hold* [[lindex $loads 0] getName]]} {
      foreach load $loads {
        if {[dict exists $group_of [$load getName]]} {
          set group [dict get $group_of [$load getName]]
          break
        }
      }
      break
    }
    set current [lindex $loads 0]
  }
  dict set hold_area $group [expr {([dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0) + $area}]
}
if {$cell_area <= 0} {
  fail "$database has no standard cells"
}

# insertion and skew
set limit_insertion 3.5
set limit_skew 0.6
set limit_hold_pct 10.0
set failures 0
puts [format "%-14s %-8s %6s %9s %9s %8s %9s" group clock pins min_ns max_ns skew_ns hold_pct]
set core_low {}
set core_high {}
set hold_total 0.0
foreach group [concat [dict keys $group_clock] logic] {
  set hold [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0}]
  set hold_total [expr {$hold_total + $hold}]
  set hold_pct [expr {100.0 * $hold / $cell_area}]
  if {$group eq "logic"} {
    puts [format "%-14s %-8s %6s %9s %9s %8s %9.2f" logic - - - - - $hold_pct]
    puts [format "FIGURE hold_buffer_logic_pct %.2f" $hold_pct]
    continue
  }
  set clock [dict get $group_clock $group]
  set low [tcl::mathfunc::min {*}[dict get $group_low $group]]
  set high [tcl::mathfunc::max {*}[dict get $group_high $group]]
  puts [format "%-14s %-8s %6d %9.3f %9.3f %8.3f %9.2f" $group $clock [llength [dict get $group_low $group]] \
    $low $high [expr {$high - $low}] $hold_pct]
  puts [format "FIGURE insertion_%s_ns %.3f" $group $high]
  puts [format "FIGURE skew_%s_ns %.3f" $group [expr {$high - $low}]]
  puts [format "FIGURE hold_buffer_%s_pct %.2f" $group $hold_pct]
  if {$high > $limit_insertion} {
    puts [format "FAIL insertion %s: %.3f ns over %.1f ns" $group $high $limit_insertion]
    incr failures
  }
  if {$clock eq "clk" && $group ne "tap"} {
    lappend core_low $low
    lappend core_high $high
  }
}

set core_skew [expr {[tcl::mathfunc::max {*}$core_high] - [tcl::mathfunc::min {*}$core_low]}]
puts [format "FIGURE core_skew_ns %.3f" $core_skew]
if {$core_skew > $limit_skew} {
  puts [format "FAIL core skew: %.3f ns over %.1f ns" $core_skew $limit_skew]
  incr failures
}

set hold_pct [expr {100.0 * $hold_total / $cell_area}]
puts [format "FIGURE hold_buffers %d" [llength $hold_cells]]
puts [format "FIGURE hold_buffer_pct %.2f" $hold_pct]
if {$hold_pct >= $limit_hold_pct} {
  puts [format "FAIL hold buffers: %.2f%% of cell area, limit %.0f%%" $hold_pct $limit_hold_pct]
  incr failures
}

# Clock gate enables: the worst gating check of each kind, with its path. Sign-off times every gate in
# both modes; this shows the worst one at this corner in func.
set enables {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "GATE"} {
    lappend enables $pin
  }
}
puts "FIGURE clock_gates [llength $enables]"
if {[llength $enables] == 0} {
  puts "FAIL clock gates: none in $database"
  incr failures
} else {
  foreach {kind delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $enables] 0]
    if {$path eq ""} {
      puts "FAIL clock gates: no $kind check on any enable"
      incr failures
      continue
    }
    set slack [get_property $path slack]
    puts [format "FIGURE gate_enable_%s_slack_ns %.3f" $kind $slack]
    report_checks -path_delay $delay -to $enables -digits 3
    if {$slack < 0} {
      puts [format "FAIL clock gate enable %s: %.3f ns" $kind $slack]
      incr failures
    }
  }
}

if {$failures > 0} {
  fail "$failures limit(s) missed on $level at $corner"
}
puts "PASS clock_report: $level at $corner"
