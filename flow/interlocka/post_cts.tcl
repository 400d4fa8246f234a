# macro clock pins
# Each SRAM and engine clock pin gets its own buffer beside it, fed from the net that feeds the nearest leaf
# buffer, so that it is clocked level with the flops. An engine is fed from higher up the tree, at the first
# net whose arrival lies its view's internal insertion (max_clock_tree_path on clk) ahead of the leaf's, so
# that its flops line up with the top's. Arrivals are the slow corner's on placement estimates.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_tap_regs [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set view [open $::env(ENGINE_VIEWS)/dfe_engine_slow.lib]
set text [read $view]
close $view
set engine_insertion 0.0
if {[regexp {pin\("clk"\).*?max_clock_tree_path;.*?values\("([-0-9.]+)"\)} $text -> value]} {
  set engine_insertion $value
}
puts "engine clock insertion from its view: $engine_insertion ns"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc arrival_of {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# delay of the macro's own buffer, counted in the target
set macro_buffer_delay 0.12
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set macro [$block findInst $name]
  set iterm [$macro findITerm $mterm]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best inf
  foreach leaf $leaf_buffers {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set source [[$nearest findITerm A] getNet]
  set leaf_arrival [arrival_of [$nearest findITerm X]]
  set insertion [expr {[[$macro getMaster] getName] eq "dfe_engine" ? $engine_insertion : 0.0}]
  set target [expr {$leaf_arrival - $insertion - $macro_buffer_delay}]
  set levels 0
  while {$insertion > 0} {
    set driver [driver_of $source]
    if {$driver eq "NULL" || [arrival_of $driver] <= $target} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set source [$input getNet]
    incr levels
  }
  set driver [driver_of $source]
  puts [format "%s/%s: fed from %s, %d levels above the leaf, arrival %.3f ns against %.3f" $name $mterm \
    [$source getName] $levels [arrival_of $driver] $target]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_[string map {. _} $name]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set net [odb::dbNet_create $block clk_macro_[string map {. _} $name]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
}

# The status outputs must settle 1 ns before the next edge through a pad into the 10 pF board load,
# which leaves no room for the tree's insertion. Their registers are clocked from the tap instead.
set tap [$block findNet clk_tap]
foreach port [$block getBTerms] {
  if {![string match status* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      $clock disconnect
      $clock connect $tap
      puts "[$port getName]: [$inst getName] clocked from the tap"
      break
    }
    foreach input {c2p A} {
      if {[$inst findITerm $input] ne "NULL"} {
        set net [[$inst findITerm $input] getNet]
      }
    }
  }
}

global_connect
detailed_placement

# port budgets count from the built tree from here on, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
