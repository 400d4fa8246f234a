# macro clock pins
# Each SRAM and engine clock pin gets its own buffer beside it, fed from the net that feeds the nearest leaf
# buffer, so that it is clocked level with the flops. An engine is fed from higher up the tree, at the first
# net whose arrival lies its view's internal insertion (max_clock_tree_path on clk) ahead of the leaf's, so
# that its flops line up with the top's. Arrivals are the slow corner's on placement estimates.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# leaf buffers: those of the tap's tree that drive registers, found through the tree's buffers
source $::env(CLOCK_GATES_TCL)
set leaf_buffers {}
set pending [list [$block findNet clk_tap]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![clock_gate_is_buffer $inst]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set output [$output getNet]
    lappend pending $output
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
          && [[[$load getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        lappend leaf_buffers $inst
        break
      }
    }
  }
}
puts "clock tap tree: [llength $leaf_buffers] leaf buffers"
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

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_leaf {leaves x y} {
  set nearest ""
  set best inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  return $nearest
}

# the kit's fanout limit of 8 binds clock buffers too
set max_fanout 8

# delay of an engine's own buffer, counted in the target
set macro_buffer_delay 0.12
foreach pin $::macro_clock_pins {
  lassign $pin name mterm
  set macro [$block findInst $name]
  set iterm [$macro findITerm $mterm]
  lassign [$iterm getAvgXY] found x y

  # an SRAM joins the nearest leaf net with room for one more load
  set free {}
  foreach leaf $leaf_buffers {
    if {[load_count [[$leaf findITerm X] getNet]] < $max_fanout} {
      lappend free $leaf
    }
  }
  if {[llength $free]} {
    set leaf [nearest_leaf $free $x $y]
    set net [[$leaf findITerm X] getNet]
    $iterm connect $net
    puts [format "%s/%s: on leaf net %s, arrival %.3f ns" $name $mterm [$net getName] [arrival_of [$leaf findITerm X]]]
    continue
  }

  # with every leaf full, the SRAM gets a leaf buffer of its own beside its pin, fed like the nearest leaf
  set leaf [nearest_leaf $leaf_buffers $x $y]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_[string map {. _} $name]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block clk_macro_[string map {. _} $name]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  puts [format "%s/%s: leaf buffer of its own beside %s" $name $mterm [$leaf getName]]
}

# A second pass of spare clusters covers the cells added since global placement, which the first pass could
# not see: the clock trunk, whose first buffer stood 996.6 um from the nearest cluster in top-route-12, and the
# placement repair's repeaters on long pad nets (wire4453 at 466.3 um). Same reach and bins as the first pass.
source [file dirname [info script]]/../common/spares.tcl
insert_spare_clusters 225 "" 0.4

# spare flops, tied until now so that the tree builder gave them no branch of their own
clock_spare_flops $max_fanout 150

# The second pass puts clusters beside the trunk, where the tree has no leaf: in a trial, spare_48_13 lay
# 1004 um from its leaf buffer, and behind a local buffer it arrived at 3.074 ns against 2.885 ns for the
# latest free register. A spare flop over 300 um from its clock driver and within 100 um of a trunk buffer is
# clocked from that buffer's output, as the status registers are from the tap; it has no data path, and the
# clock report counts it with the tap's registers, outside the core skew.
set far_limit [expr {300 * [$block getDbUnitsPerMicron]}]
set trunk_limit [expr {100 * [$block getDbUnitsPerMicron]}]
set trunk_buffers {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_buffer_* [$inst getName]]} {
    lappend trunk_buffers $inst
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set driver [driver_of [$clock getNet]]
  lassign [$clock getAvgXY] found x y
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $far_limit} {
      continue
    }
  }
  set nearest [nearest_leaf $trunk_buffers $x $y]
  if {$nearest eq ""} {
    continue
  }
  lassign [$nearest getLocation] trunk_x trunk_y
  if {abs($trunk_x - $x) + abs($trunk_y - $y) > $trunk_limit} {
    continue
  }
  set trunk_net [[$nearest findITerm X] getNet]
  $clock disconnect
  $clock connect $trunk_net
  puts "[$inst getName]: clocked from [$trunk_net getName] beside [$nearest getName]"
}

# Each engine's clock passes its gate and then a sg13g2_buf_16 beside its pin. The gate is fed from the
# first net up the tree that lies the engine's internal insertion, the buffer and the gate ahead of the
# leaf and has room for one more load
set gate_delay 0.20
foreach gate_name $::engine_gates {
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set iterm NULL
  foreach candidate [$gated_net getITerms] {
    if {[[[$candidate getInst] getMaster] getName] eq "dfe_engine"} {
      set iterm $candidate
    }
  }
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y

  # the net up the tree whose arrival is nearest the target, short of the pad's own net
  set nearest [nearest_leaf $leaf_buffers $x $y]
  set target [expr {[arrival_of [$nearest findITerm X]] - $engine_insertion - $macro_buffer_delay - $gate_delay}]
  set net [[$nearest findITerm A] getNet]
  set source $net
  set best inf
  set levels 0
  set level 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad] || [[$driver getInst] findITerm A] eq "NULL"} {
      break
    }
    set gap [expr {abs([arrival_of $driver] - $target)}]
    if {$gap < $best && [load_count $net] < $max_fanout} {
      set best $gap
      set source $net
      set levels $level
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr level
  }
  set driver [driver_of $source]
  puts [format "%s through %s: fed from %s, %d levels above the leaf, arrival %.3f ns against %.3f" $name $gate_name \
    [$source getName] $levels [arrival_of $driver] $target]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $source

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_macro_[string map {. _} $name]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block clk_macro_[string map {. _} $name]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm disconnect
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

# The tree builder hangs a lone outlying register straight on a branch net, such as a cdc_fifo read register
# beside the sample domain 700 um from its branch buffer (244 ps of clock slew at typical against 150).
# A register over 300 um from its clock driver gets a buffer beside it, shared with close neighbours. The
# buffer is fed from the net that feeds the driver where that net has room, so that it stands level with the
# driver; a buffer behind the driver made these registers the tree's latest, 0.3 ns after the others.
set far_limit [expr {300 * [$block getDbUnitsPerMicron]}]
set near_limit [expr {50 * [$block getDbUnitsPerMicron]}]
set local_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set feed $net
  set driver_input [[$driver getInst] findITerm A]
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && $driver_input ne "NULL"
      && [$driver_input getNet] ne "NULL"} {
    set feed [$driver_input getNet]
  }
  set added {}
  foreach load [$net getITerms] {
    set load_master [[$load getInst] getMaster]
    if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq "sg13g2_slgcp_1" || [string match clk* [[$load getInst] getName]]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} {
      continue
    }
    set local ""
    foreach item $added {
      lassign $item candidate candidate_x candidate_y
      if {abs($x - $candidate_x) + abs($y - $candidate_y) <= $near_limit && [load_count [[$candidate findITerm X] getNet]] < $max_fanout} {
        set local $candidate
      }
    }
    if {$local eq ""} {
      incr local_buffers
      set local [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_local_$local_buffers]
      $local setLocation $x $y
      $local setPlacementStatus PLACED
      set local_net [odb::dbNet_create $block clknet_local_$local_buffers]
      $local_net setSigType CLOCK
      if {$feed ne $net && [load_count $feed] < $max_fanout} {
        [$local findITerm A] connect $feed
      } else {
        [$local findITerm A] connect $net
      }
      [$local findITerm X] connect $local_net
      lappend added [list $local $x $y]
    }
    $load disconnect
    $load connect [[$local findITerm X] getNet]
  }
}
puts "clock registers far from their driver: $local_buffers local buffers"

# The tree builder drove all 32 leaf buffers of the compact smp_clk tree from its root. Every clock net over
# the fanout limit is split into groups of at most 8 neighbouring loads, each behind a buffer of its own
set split 0
set splitting 1
while {$splitting} {
  set splitting 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] <= $max_fanout} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found load_x load_y
        lappend loads [list $load $load_x $load_y]
      }
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 2 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
      set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
      set sum_x 0
      set sum_y 0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      incr split
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_split_$split]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      set group_net [odb::dbNet_create $block clknet_split_$split]
      $group_net setSigType CLOCK
      foreach item $group {
        set load [lindex $item 0]
        $load disconnect
        $load connect $group_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
    }
    puts "[$net getName]: [llength $loads] loads split behind [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}] buffers"
    set splitting 1
  }
}

# the top's own gated groups level with its free flops, once every other change to the tree is made
estimate_parasitics -placement
lift_clock_gates [$block findNet clk_tap] $max_fanout 0.05 $::engine_gates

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
