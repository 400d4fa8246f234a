# Levels the free registers of the root clock on the routed top, sourced by route_eco.tcl in its first round.
#
# In top-route-12, scripts/clock_report.tcl read a core skew of 0.652 ns at slow: the free registers of clk
# arrived from 2.247 to 2.898 ns. The earliest hang on a branch net of the tree (scan_lockup_0_0 and a packet
# writer register on clknet_4_9_0) or behind a local buffer that is fed one level up (clkbuf_local_19 to 22);
# the latest are whole leaves in the channel between the packet buffer SRAMs (clknet_leaf_20 to 25 and 31,
# 2.877 to 2.898 ns). The tree builder's placement estimates put the extremes elsewhere (3.09 to 4.02 ns on
# 4_cts, latest at the crossing FIFO), so this is done on the extracted wires, where the arrivals are those
# of sign-off.
#
# The window is the densest span of WIDTH ns over the free and gated registers. A leaf whose registers lie
# late gets its buffer fed from the nearest net of the tree within REACH um that has room and whose arrival
# brings the whole leaf inside the window. A register still outside it moves to the nearest leaf net within
# REACH um that has room and whose registers all lie inside. The trunk's nets and the tap are never edited. Returns the nets whose loads
# changed, for the caller to route again.

source $::env(CLOCK_GATES_TCL)

proc level_is_held {net} {
  set name [$net getName]
  return [expr {$name eq "clk_tap" || [string match clk_trunk_* $name]}]
}

# arrivals are read once, before any edit, since an edited net has no extracted wires
proc level_register_arrival {iterm} {
  if {![dict exists $::level_arrivals $iterm]} {
    dict set ::level_arrivals $iterm [clock_gate_arrival $iterm]
  }
  return [dict get $::level_arrivals $iterm]
}

proc level_clock_registers {root_name width reach_um max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock_level: no net $root_name"
  }

  # free registers below the root, less those on the tap itself or on a local buffer fed from the trunk.
  # Only register clock pins count, as in scripts/clock_report.tcl: a clock mux's input is no register.
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
  }
  set gates {}
  set free {}
  foreach iterm [clock_gate_sinks $root gates] {
    if {![dict exists $register_pins $iterm]} {
      continue
    }
    set net [$iterm getNet]
    set driver [clock_gate_driver $net]
    if {[level_is_held $net]} {
      continue
    }
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"
        && [[[$driver getInst] findITerm A] getNet] ne "NULL" && [level_is_held [[[$driver getInst] findITerm A] getNet]]
        && [string match clkbuf_local_* [[$driver getInst] getName]]} {
      continue
    }
    lappend free $iterm
  }
  set gated {}
  foreach gate $gates {
    set nested {}
    lappend gated {*}[clock_gate_sinks [[$gate findITerm GCLK] getNet] nested]
  }
  if {[llength $free] == 0} {
    error "clock_level: no free registers below $root_name"
  }

  # every arrival that the edits below read, before the first edit
  set ::level_arrivals [dict create]
  foreach iterm $free {
    level_register_arrival $iterm
    set leaf [clock_gate_driver [$iterm getNet]]
    if {$leaf ne "NULL" && [[$leaf getInst] findITerm A] ne "NULL"} {
      set leaf_input [[$leaf getInst] findITerm A]
      level_register_arrival $leaf_input
      set upper [clock_gate_driver [$leaf_input getNet]]
      if {$upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL"} {
        level_register_arrival [[$upper getInst] findITerm A]
      }
    }
  }

  # Setup slack at each free register's data inputs and outputs, before any edit. A leaf fed earlier takes
  # its shift from the paths that it captures, and a register moved later from those that it launches; each
  # keeps 0.1 ns.
  set ::level_slack [dict create]
  foreach iterm $free {
    set inst [$iterm getInst]
    set captured inf
    set launched inf
    foreach pin [get_pins -quiet -of_objects [get_cells [get_name [sta::find_instance [$inst getName]]]]] {
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} {
        continue
      }
      set direction [get_property $pin direction]
      if {$direction eq "input" && [sta::sta_to_db_pin $pin] ne $iterm} {
        set captured [expr {min($captured, $slack)}]
      } elseif {$direction eq "output"} {
        set launched [expr {min($launched, $slack)}]
      }
    }
    dict set ::level_slack $iterm [list $captured $launched]
  }

  # each net of the free tree and the arrival at its first load, for a late leaf's new feed
  set tree_nets [dict create]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_gate_is_buffer [$iterm getInst]]} {
        continue
      }
      if {![dict exists $tree_nets [$net getName]]} {
        dict set tree_nets [$net getName] [level_register_arrival $iterm]
      }
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }

  # the densest window over free and gated registers
  set arrivals {}
  foreach iterm [concat $free $gated] {
    lappend arrivals [level_register_arrival $iterm]
  }
  set arrivals [lsort -real $arrivals]
  set best_count 0
  set low [lindex $arrivals 0]
  set last 0
  for {set first 0} {$first < [llength $arrivals]} {incr first} {
    while {$last + 1 < [llength $arrivals] && [lindex $arrivals [expr {$last + 1}]] <= [lindex $arrivals $first] + $width} {
      incr last
    }
    if {$last - $first + 1 > $best_count} {
      set best_count [expr {$last - $first + 1}]
      set low [lindex $arrivals $first]
    }
  }
  set high [expr {$low + $width}]
  puts [format "clock_level: free registers %d, gated %d, arrivals %.3f to %.3f ns, window %.3f to %.3f ns holds %d" \
    [llength $free] [llength $gated] [lindex $arrivals 0] [lindex $arrivals end] $low $high $best_count]

  # free registers by leaf net
  set leaves [dict create]
  foreach iterm $free {
    dict lappend leaves [[$iterm getNet] getName] $iterm
  }
  set added [dict create]
  set touched [dict create]
  set lifted 0

  # late leaves fed from earlier nets
  dict for {name iterms} $leaves {
    set late 0
    set earliest inf
    foreach iterm $iterms {
      set arrival [level_register_arrival $iterm]
      set earliest [expr {min($earliest, $arrival)}]
      if {$arrival > $high} {
        set late 1
      }
    }
    if {!$late} {
      continue
    }
    set net [$block findNet $name]
    set leaf [clock_gate_driver $net]
    if {$leaf eq "NULL" || ![clock_gate_is_buffer [$leaf getInst]]} {
      continue
    }
    set leaf_input [[$leaf getInst] findITerm A]
    set upper_net [$leaf_input getNet]
    set latest -inf
    set captured inf
    foreach iterm $iterms {
      set latest [expr {max($latest, [level_register_arrival $iterm])}]
      set captured [expr {min($captured, [lindex [dict get $::level_slack $iterm] 0])}]
    }
    # the nearest tree net with room that brings the whole leaf inside the window, with 0.03 ns to spare
    set shift_min [expr {$latest - $high + 0.03}]
    set shift_max [expr {min($earliest - $low - 0.03, $captured - 0.1)}]
    set here [level_register_arrival $leaf_input]
    lassign [$leaf_input getAvgXY] found x y
    set target ""
    set best_distance inf
    dict for {candidate_name arrival} $tree_nets {
      set candidate [$block findNet $candidate_name]
      set driver [clock_gate_driver $candidate]
      if {$candidate eq $upper_net || $candidate eq $net || $driver eq "NULL" || [level_is_held $candidate]} {
        continue
      }
      # an engine's or SRAM's own clock net stays as it is
      set feeds_macro 0
      foreach load [$candidate getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set feeds_macro 1
        }
      }
      if {$feeds_macro} {
        continue
      }
      set shift [expr {$here - $arrival}]
      set loads [expr {[clock_gate_loads $candidate] + ([dict exists $added $candidate_name] ? [dict get $added $candidate_name] : 0)}]
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$shift >= $shift_min && $shift <= $shift_max && $loads < $max_fanout && $distance <= $reach_um * $dbu
          && $distance < $best_distance} {
        set target $candidate
        set best_distance $distance
        set gain $shift
      }
    }
    if {$target eq ""} {
      puts [format "clock_level: leaf %s is late (%.3f to %.3f ns), but no tree net within %d um with room shifts it inside" \
        $name $earliest $latest $reach_um]
      continue
    }
    $leaf_input disconnect
    $leaf_input connect $target
    dict incr added [$target getName]
    dict set touched [$upper_net getName] $upper_net
    dict set touched [$target getName] $target
    incr lifted
    puts [format "clock_level: leaf %s (%d registers) fed from %s, %.3f ns earlier, %.1f um away" $name [llength $iterms] \
      [$target getName] $gain [expr {$best_distance / double($dbu)}]]
    dict unset leaves $name
  }

  # leaf nets that can take a register: a buffer drives them, the tap does not, and each of their registers
  # lies inside the window
  set targets {}
  dict for {name iterms} $leaves {
    set net [$block findNet $name]
    set driver [clock_gate_driver $net]
    if {$driver eq "NULL" || ![clock_gate_is_buffer [$driver getInst]]} {
      continue
    }
    set inside 1
    set sum 0.0
    foreach iterm $iterms {
      set arrival [level_register_arrival $iterm]
      set sum [expr {$sum + $arrival}]
      if {$arrival < $low + 0.03 || $arrival > $high - 0.05} {
        set inside 0
      }
    }
    if {$inside} {
      lassign [$driver getAvgXY] found x y
      lappend targets [list $net $x $y [expr {$sum / [llength $iterms]}]]
    }
  }

  # registers still outside the window
  set moved 0
  set stayed {}
  set reach [expr {$reach_um * $dbu}]
  dict for {name iterms} $leaves {
    foreach iterm $iterms {
      set arrival [level_register_arrival $iterm]
      if {$arrival >= $low && $arrival <= $high} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set best ""
      set best_distance inf
      foreach item $targets {
        lassign $item net target_x target_y mean
        if {$net eq [$iterm getNet]} {
          continue
        }
        set loads [expr {[clock_gate_loads $net] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0)}]
        set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
        if {$loads < $max_fanout && $distance <= $reach && $distance < $best_distance} {
          set best $item
          set best_distance $distance
        }
      }
      set instance [[$iterm getInst] getName]
      if {$best eq ""} {
        lappend stayed [format "%s %.3f" $instance $arrival]
        continue
      }
      lassign $best net target_x target_y mean
      lassign [dict get $::level_slack $iterm] captured launched
      if {($mean > $arrival && $launched < $mean - $arrival + 0.1) || ($mean < $arrival && $captured < $arrival - $mean + 0.1)} {
        lappend stayed [format "%s %.3f (setup)" $instance $arrival]
        continue
      }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      dict incr added [$net getName]
      dict set touched [$old_net getName] $old_net
      dict set touched [$net getName] $net
      incr moved
      puts [format "clock_level: %s at %.3f ns from %s to %s (registers there at %.3f ns, %.1f um away)" \
        $instance $arrival [$old_net getName] [$net getName] $mean [expr {$best_distance / double($dbu)}]]
    }
  }

  # a local buffer left without loads goes, with its net
  set removed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set driver [clock_gate_driver $net]
    if {$driver eq "NULL" || [clock_gate_loads $net] > 0 || ![string match clkbuf_local_* [[$driver getInst] getName]]} {
      continue
    }
    set input_net [[[$driver getInst] findITerm A] getNet]
    dict set touched [$input_net getName] $input_net
    dict unset touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock_level: $lifted leaves lifted, $moved registers moved, $removed local buffers removed, [llength $stayed] registers left outside the window ($stayed)"
  return [dict values $touched]
}
