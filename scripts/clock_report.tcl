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

# on-chip variation
# Both SDCs derate every cell and net delay by these factors. The engine's view is written without them
# (write_timing_model sets derates aside), so they are applied to its arcs here, and every clock pin is
# checked against them below.
set derate_early 0.95
set derate_late 1.05

# engine insertion from its view
# the view carries the partition's own tree as min and max clock_tree_path arcs on its clk pin, nominal delays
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
  puts [format "engine view %s: internal insertion %.3f to %.3f ns nominal (Liberty clock_tree_path arcs)" \
    [file tail $engine_view] $internal_min $internal_max]
  if {$internal_max <= 0.0} {
    fail "$engine_view gives no internal insertion; the view was written before the engine's clock tree"
  }
}

# clock tree nodes
# A node is a tree cell's output pin, or the clock port's net, with its late and early arrival. Two sinks
# share the path down to the deepest node above both, and its late-minus-early difference is the pessimism
# that their skew gives back.
# a pad's pad pin is inout and drives nothing here
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach name {CLK A pad} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set node_parent [dict create]
set node_arrival [dict create]
set node_credit [dict create]
proc clock_node {net} {
  set first ""
  set below ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set node [$net getName]
    } else {
      set node [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    if {$first eq ""} {
      set first $node
    }
    if {$below ne ""} {
      dict set ::node_parent $below $node
    }
    if {[dict exists $::node_credit $node]} {
      return $first
    }
    if {$driver eq "NULL"} {
      # The port's pin reads no arrival, but its drive cell's delay is common to every sink. It is read at
      # the net's loads, each of which sees its own share of the drive.
      set credit inf
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early] && $late - $early < $credit} {
          set credit [expr {$late - $early}]
          dict set ::node_arrival $node [list $late $early]
        }
      }
      if {$credit eq "inf"} {
        fail "no clock arrival on the loads of the clock port's net [$net getName]"
      }
      dict set ::node_credit $node $credit
      return $first
    }
    set pin [sta::find_pin $node]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "no timing pin $node in the clock tree"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at tree pin $node ($late, $early)"
    }
    dict set ::node_arrival $node [list $late $early]
    dict set ::node_credit $node [expr {$late - $early}]
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return $first
    }
    set below $node
    set net [$input getNet]
  }
  fail "clock tree above [$net getName] deeper than 64 levels"
}

# Worst pair of sinks by the late arrival of one against the early arrival of the other, less the
# pessimism at their common node. Nodes are taken deepest first, so each sees its subtrees' latest late and
# earliest early arrivals. Returns the skew, both sinks and the common node.
proc worst_pair {sinks} {
  set entries [dict create]
  foreach sink $sinks {
    lassign [dict get $::sink_data $sink] node late early
    dict lappend entries $node [list $late $sink $early $sink]
  }
  set worst [list -inf "" "" ""]
  foreach node [concat $::node_order [list ""]] {
    if {![dict exists $entries $node]} {
      continue
    }
    set children [dict get $entries $node]
    # trees that meet at no common node share nothing
    set credit [expr {$node eq "" ? 0.0 : [dict get $::node_credit $node]}]
    set latest [lindex $children 0]
    set earliest [lindex $children 0]
    for {set i 0} {$i < [llength $children]} {incr i} {
      lassign [lindex $children $i] late late_sink
      if {$late > [lindex $latest 0]} {
        set latest [lindex $children $i]
      }
      if {[lindex $children $i 2] < [lindex $earliest 2]} {
        set earliest [lindex $children $i]
      }
      for {set j 0} {$j < [llength $children]} {incr j} {
        if {$i == $j} {
          continue
        }
        set early [lindex $children $j 2]
        set skew [expr {$late - $early - $credit}]
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew $late_sink [lindex $children $j 3] $node]
        }
      }
    }
    if {$node ne ""} {
      set parent [expr {[dict exists $::node_parent $node] ? [dict get $::node_parent $node] : ""}]
      dict lappend entries $parent [list [lindex $latest 0] [lindex $latest 1] [lindex $earliest 2] [lindex $earliest 3]]
    }
  }
  return $worst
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

# Registers clocked from the tap or the trunk, directly or through one local buffer, form the group tap,
# outside the core skew. A local buffer may be fed from the trunk net ahead of the tap.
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
  return [expr {$net ne "NULL" && ([$net getName] eq "clk_tap" || [string match clk_trunk_* [$net getName]])}]
}

# Only these may be in the tap group: the status registers, which need the early clock for the status
# ports' output budget, and the spare flops that post-CTS hangs on the trunk. Names are the netlist's.
set status_registers [dict get {
  dfe_engine {}
  interlocka {u_pkt_ctrl.busy$_DFF_PN0_ u_pkt_ctrl.error$_DFFE_PN0P_}
} $level]
foreach name $status_registers {
  if {[$block findInst $name] eq "NULL"} {
    fail "status register $name is not in $database"
  }
}

proc spare_flop {instance} {
  return [expr {[regexp {^spare_\d+_\d+$} [$instance getName]] && [[$instance getMaster] getName] eq "sg13g2_sdfrbpq_1"}]
}

# registers behind a clock gate, found by following their clock net up through the tree's buffers
proc gated {instance} {
  set iterm [$instance findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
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

set group_clock [dict create]
set group_sinks [dict create]
set sink_data [dict create]
set tap_members {}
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
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at $name ($late, $early)"
  }
  set node [clock_node [[sta::sta_to_db_pin $pin] getNet]]

  # The SDC's derates must reach the whole tree, or the skew below misses OCV. The board drive into the
  # clock port is left out, because its early and late delays differ by more than the derates.
  set root $node
  while {[dict exists $node_parent $root]} {
    set root [dict get $node_parent $root]
  }
  lassign [dict get $node_arrival $root] root_late root_early
  set late_delay [expr {($late - $root_late) * $derate_early}]
  set early_delay [expr {($early - $root_early) * $derate_late}]
  if {abs($late_delay - $early_delay) > 0.02 * $early_delay + 0.001} {
    fail [format "clock delay from %s to %s is %.3f ns late against %.3f ns early, not derated by %.2f and %.2f" \
      $root $name [expr {$late - $root_late}] [expr {$early - $root_early}] $derate_late $derate_early]
  }

  set late_low $late
  if {[$master getName] eq "dfe_engine"} {
    # The engine's sinks lie below its pin, past any node that the top shares with them, so its whole tree
    # takes OCV. The earliest sink is taken early on the pin's early arrival, the latest late on its late one.
    set group $instance
    set late_low [expr {$late + $derate_late * $internal_min}]
    set late [expr {$late + $derate_late * $internal_max}]
    set early [expr {$early + $derate_early * $internal_min}]
  } elseif {[$master isBlock]} {
    set group srams
  } elseif {[tap_clocked $db_instance]} {
    set group tap
    lappend tap_members $db_instance
  } elseif {$clocks eq "clk" && [gated $db_instance]} {
    set group gated_flops
  } elseif {$clocks eq "clk"} {
    set group flops
  } else {
    set group flops_$clocks
  }
  dict set sink_data $name [list $node $late $early $late_low]
  dict set group_of $instance $group
  dict set group_clock $group $clocks
  dict lappend group_sinks $group $name
}
puts "FIGURE unclocked_sinks $unclocked"

set expected [dict get {dfe_engine {flops gated_flops srams} interlocka {flops gated_flops flops_smp_clk srams u_eng_fwd u_eng_rev}} $level]
foreach group $expected {
  if {![dict exists $group_clock $group]} {
    fail "no clock pins in group $group"
  }
}

# nodes deepest first
set node_depth [dict create]
foreach node [dict keys $node_credit] {
  set depth 0
  set above $node
  while {[dict exists $node_parent $above]} {
    set above [dict get $node_parent $above]
    incr depth
  }
  dict set node_depth $node $depth
}
set node_order [lmap item [lsort -integer -decreasing -index 1 [lmap node [dict keys $node_depth] {list $node [dict get $node_depth $node]}]] {lindex $item 0}]

# tap group members
set tap_failures 0
puts "tap group: [llength $tap_members] registers"
foreach inst $tap_members {
  set name [$inst getName]
  if {$name in $status_registers} {
    puts "  $name status register"
  } elseif {[spare_flop $inst]} {
    puts "  $name spare flop"
  } else {
    puts "FAIL tap group: $name is neither a status register nor a spare flop, so it is missing from the core skew"
    incr tap_failures
  }
}
foreach name $status_registers {
  if {$name ni [lmap inst $tap_members {$inst getName}]} {
    puts "FAIL tap group: status register $name is not clocked from the tap"
    incr tap_failures
  }
}
puts "FIGURE tap_registers [llength $tap_members]"

# hold buffers by the group they feed
# a chain of hold cells is followed to its first other load
# logic area, every standard cell but fill, decap and the spare clusters
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"
      || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^spare_\d+_(tie)?\d+$} [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area <= 0} {
  fail "$database has no standard cells"
}
puts [format "logic area %.0f um2 (standard cells less fill, decap and %d spare cells of %.0f um2)" \
  $cell_area $spare_cells $spare_area]
puts [format "FIGURE logic_area_um2 %.0f" $cell_area]
puts [format "FIGURE spare_area_um2 %.0f" $spare_area]

set hold_area {}
foreach inst $hold_cells {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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

# insertion and skew
# min and max of the late arrivals, earliest early arrival, worst pair with OCV
set limit_insertion 3.5
set limit_skew 0.6
set limit_hold_pct 10.0
set failures $tap_failures
puts [format "%-14s %-8s %6s %9s %9s %9s %9s %9s %9s" group clock pins early_ns min_ns max_ns spread_ns ocv_ns hold_pct]
set core_sinks {}
set hold_total 0.0
foreach group [concat [dict keys $group_clock] logic] {
  set hold [expr {[dict exists $hold_area $group] ? [dict get $hold_area $group] : 0.0}]
  set hold_total [expr {$hold_total + $hold}]
  set hold_pct [expr {100.0 * $hold / $cell_area}]
  if {$group eq "logic"} {
    puts [format "%-14s %-8s %6s %9s %9s %9s %9s %9s %9.2f" logic - - - - - - - $hold_pct]
    puts [format "FIGURE hold_buffer_logic_pct %.2f" $hold_pct]
    continue
  }
  set clock [dict get $group_clock $group]
  set members [dict get $group_sinks $group]
  set data [lmap sink $members {dict get $sink_data $sink}]
  set high [tcl::mathfunc::max {*}[lmap item $data {lindex $item 1}]]
  set early [tcl::mathfunc::min {*}[lmap item $data {lindex $item 2}]]
  set low [tcl::mathfunc::min {*}[lmap item $data {lindex $item 3}]]
  # an engine is one sink here, and its own pairs are judged in the engine's run, with its own common paths
  set ocv [lindex [worst_pair $members] 0]
  set ocv_text -
  if {$ocv ne "-inf"} {
    set ocv_text [format %.3f $ocv]
  }
  puts [format "%-14s %-8s %6d %9.3f %9.3f %9.3f %9.3f %9s %9.2f" $group $clock [llength $members] \
    $early $low $high [expr {$high - $low}] $ocv_text $hold_pct]
  puts [format "FIGURE insertion_%s_ns %.3f" $group $high]
  puts [format "FIGURE skew_%s_ns %.3f" $group [expr {$high - $low}]]
  if {$ocv ne "-inf"} {
    puts [format "FIGURE skew_ocv_%s_ns %.3f" $group $ocv]
  }
  puts [format "FIGURE hold_buffer_%s_pct %.2f" $group $hold_pct]
  if {$high > $limit_insertion} {
    puts [format "FAIL insertion %s: %.3f ns over %.1f ns" $group $high $limit_insertion]
    incr failures
  }
  if {$clock eq "clk" && $group ne "tap"} {
    lappend core_sinks {*}$members
  }
}

# core skew
# The spread compares with the 0.4 ns planned between sinks, and the skew with OCV with the 0.6 ns limit.
set core_data [lmap sink $core_sinks {dict get $sink_data $sink}]
set core_spread [expr {[tcl::mathfunc::max {*}[lmap item $core_data {lindex $item 1}]]
  - [tcl::mathfunc::min {*}[lmap item $core_data {lindex $item 3}]]}]
lassign [worst_pair $core_sinks] core_skew late_sink early_sink common
if {$core_skew eq "-inf"} {
  fail "no pair of core clock sinks"
}
puts [format "core skew with OCV: late %.3f ns at %s against early %.3f ns at %s" \
  [lindex [dict get $sink_data $late_sink] 1] $late_sink [lindex [dict get $sink_data $early_sink] 2] $early_sink]
puts [format "  common node %s, %.3f ns of pessimism removed" [expr {$common eq "" ? "none" : $common}] \
  [expr {$common eq "" ? 0.0 : [dict get $node_credit $common]}]]
puts [format "core spread %.3f ns without OCV, skew %.3f ns with OCV" $core_spread $core_skew]
puts [format "FIGURE core_skew_ns %.3f" $core_spread]
puts [format "FIGURE core_skew_ocv_ns %.3f" $core_skew]
if {$core_skew > $limit_skew} {
  puts [format "FAIL core skew with OCV: %.3f ns over %.1f ns" $core_skew $limit_skew]
  incr failures
}

set hold_pct [expr {100.0 * $hold_total / $cell_area}]
set hold_pct_spares [expr {100.0 * $hold_total / ($cell_area + $spare_area)}]
puts [format "FIGURE hold_buffers %d" [llength $hold_cells]]
puts [format "FIGURE hold_buffer_pct %.2f" $hold_pct]
puts [format "FIGURE hold_buffer_pct_with_spares %.2f" $hold_pct_spares]
if {$hold_pct >= $limit_hold_pct} {
  puts [format "FAIL hold buffers: %.2f%% of logic area, limit %.0f%%" $hold_pct $limit_hold_pct]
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
