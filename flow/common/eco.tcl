# Metal-only ECO edits on a routed database: pins move between nets and spares are connected, and no cell is
# added, removed, moved or resized. Every net whose pins change goes into ::eco_touched for rerouting.

set ::eco_touched [dict create]
set ::eco_spares_used {}
# gate instance: the scan_en net that its SCE pin took; and the nets that each gate avoids (eco_antenna_avoid)
set ::eco_gate_pins [dict create]
set ::eco_avoid [dict create]
set ::eco_max_fanout 8

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] $net
  }
}

proc eco_input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# Moves one input pin to another net. Tie nets and spares are dont_touch, which blocks every edit, so the
# flag is lifted for the edit and set again after it.
proc eco_move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  eco_touch $old
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# nets of a buffer tree, from its root down
proc eco_buffer_tree {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [eco_input_loads $net] {
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst]} {
        set output [eco_driver_of_inst $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc eco_driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the nearest net of a list whose driver lies within reach_um of a point and which has room for one load,
# leaving out the nets named in avoid
proc eco_nearest_net {nets x y reach_um {avoid {}}} {
  set reach [expr {$reach_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set nearest NULL
  set best inf
  foreach net $nets {
    if {[llength [eco_input_loads $net]] >= $::eco_max_fanout || [$net getName] in $avoid} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm eq ""} {
        continue
      }
      lassign [$bterm getFirstPinLocation] found driver_x driver_y
    } else {
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $reach && $distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  return $nearest
}

# ECO 2: every clock gate's SCE leaves the test_mode tree for the scan_en tree. A test_mode buffer that
# drives only SCE pins moves as a whole, by its input, so that its wiring to the gates stays.
proc eco_gate_test_enables {scan_en_root test_mode_root} {
  set scan_nets [eco_buffer_tree $scan_en_root]
  set test_nets [eco_buffer_tree $test_mode_root]
  set moved_buffers 0
  set moved_pins 0
  set buffered 0
  set done [dict create]
  foreach net [lrange $test_nets 1 end] {
    set loads [eco_input_loads $net]
    set all_gates [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1" || [[$iterm getMTerm] getName] ne "SCE"} {
        set all_gates 0
      }
    }
    if {!$all_gates} {
      continue
    }
    set buffer [[eco_driver $net] getInst]
    set input [$buffer findITerm A]
    lassign [$input getAvgXY] found x y
    set target [eco_nearest_net $scan_nets $x $y 150]
    if {$target eq "NULL"} {
      continue
    }
    eco_move_pin $input $target
    incr moved_buffers
    foreach iterm $loads {
      dict set done [[$iterm getInst] getName] 1
    }
    puts "eco: [$buffer getName] and its [llength $loads] gates onto [$target getName]"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [dict exists $done [$inst getName]]} {
      continue
    }
    set enable [$inst findITerm SCE]
    if {[lsearch -exact $test_nets [$enable getNet]] < 0} {
      error "eco: [$inst getName] SCE is on [[$enable getNet] getName], outside the test_mode tree"
    }
    lassign [$enable getAvgXY] found x y
    set avoid [expr {[dict exists $::eco_avoid [$inst getName]] ? [dict get $::eco_avoid [$inst getName]] : {}}]
    set target [eco_nearest_net $scan_nets $x $y 150 $avoid]
    if {$target eq "NULL"} {
      # a spare buffer beside the gate, fed from the nearest scan_en net with room
      set spare [eco_take_spare {sg13g2_buf_4} $x $y]
      lassign [[$spare findITerm A] getAvgXY] found spare_x spare_y
      set source [eco_nearest_net $scan_nets $spare_x $spare_y 1000]
      if {$source eq "NULL"} {
        error "eco: no scan_en net with room within 1000 um of [$spare getName]"
      }
      eco_move_pin [$spare findITerm A] $source
      set target [odb::dbNet_create [ord::get_db_block] eco_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_scan_en]
      [$spare findITerm X] connect $target
      eco_touch $target
      lappend scan_nets $target
      incr buffered
    }
    eco_move_pin $enable $target
    dict set ::eco_gate_pins [$inst getName] [$target getName]
    incr moved_pins
    puts "eco: [$inst getName] SCE onto [$target getName]"
  }
  puts "eco: gate test enables on scan_en, $moved_buffers buffers and $moved_pins single pins moved, $buffered through spare buffers"
}

# the nearest unused spare of one of the given kinds, which is then taken and loses its dont_touch
proc eco_take_spare {kinds x y} {
  set nearest NULL
  set best inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [[$inst getMaster] getName] ni $kinds
        || [lsearch -exact $::eco_spares_used [$inst getName]] >= 0} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no spare of [join $kinds {, }] left"
  }
  lappend ::eco_spares_used [$nearest getName]
  $nearest setDoNotTouch 0
  puts [format "eco: spare %s (%s) taken, %.0f um away" [$nearest getName] [[$nearest getMaster] getName] \
    [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $nearest
}

# a spare inverter with its input on a net, driving a new net
proc eco_inverter {input_net x y name} {
  return [eco_spare_gate sg13g2_inv_2 [dict create A $input_net] $x $y $name]
}

# A net of the same signal with room for one more load: the net itself, a net of its buffer tree near the
# point, or else a spare buffer that takes two of the net's loads and the new one.
proc eco_room_net {net x y} {
  if {[llength [eco_input_loads $net]] < $::eco_max_fanout} {
    return $net
  }
  set copy [eco_nearest_net [eco_buffer_tree $net] $x $y 1000]
  if {$copy ne "NULL"} {
    return $copy
  }
  set spare [eco_take_spare {sg13g2_buf_4} $x $y]
  lassign [[$spare findITerm A] getAvgXY] found spare_x spare_y
  set loads {}
  foreach iterm [eco_input_loads $net] {
    lassign [$iterm getAvgXY] found load_x load_y
    lappend loads [list [expr {abs($load_x - $spare_x) + abs($load_y - $spare_y)}] $iterm]
  }
  set output [odb::dbNet_create [ord::get_db_block] eco_[string trim [regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]_split]
  [$spare findITerm X] connect $output
  eco_touch $output
  foreach entry [lrange [lsort -real -index 0 $loads] 0 1] {
    eco_move_pin [lindex $entry 1] $output
  }
  eco_move_pin [$spare findITerm A] $net
  puts "eco: [$net getName] is at the fanout limit, so [$spare getName] takes two of its loads"
  return $output
}

# the nearest spare of a kind with its inputs on the given nets (pin name, net), driving a new net
proc eco_spare_gate {kind inputs x y name} {
  set spare [eco_take_spare [list $kind] $x $y]
  lassign [$spare getLocation] spare_x spare_y
  dict for {pin net} $inputs {
    eco_move_pin [$spare findITerm $pin] [eco_room_net $net $spare_x $spare_y]
  }
  set output [odb::dbNet_create [ord::get_db_block] $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  eco_touch $output
  return $output
}

# true where a load only passes scan data: an SCD pin, or a buffer or delay cell whose loads all do
proc eco_scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
  }
  if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
    return 0
  }
  set output [eco_driver_of_inst $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set loads [eco_input_loads [$output getNet]]
  if {![llength $loads]} {
    return 0
  }
  foreach load $loads {
    if {![eco_scan_only $load]} {
      return 0
    }
  }
  return 1
}

# sequential cells end a cone
proc eco_is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sdf)} [$master getName]]}
}

# registers and macro pins that a net reaches through logic, as instance/pin names
proc eco_endpoints {net} {
  set key [$net getName]
  if {[dict exists $::eco_endpoint_memo $key]} {
    return [dict get $::eco_endpoint_memo $key]
  }
  dict set ::eco_endpoint_memo $key {}
  set ends [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[eco_is_sequential $inst]} {
      dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach end [eco_endpoints [$output getNet]] {
          dict set ends $end 1
        }
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends "port/[$bterm getName]" 1
      }
    }
  }
  set ends [dict keys $ends]
  dict set ::eco_endpoint_memo $key $ends
  return $ends
}

proc eco_only_reaches {net pattern} {
  set ends [eco_endpoints $net]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {![regexp $pattern $end]} {
      return 0
    }
  }
  return 1
}

# The loads in a register's fan-out cone that lead only to endpoints matching pattern, on nets that also
# lead elsewhere. Those loads are where a change that only the matching endpoints should see goes in.
proc eco_cone_cut {source pattern} {
  set ::eco_endpoint_memo [dict create]
  set cut {}
  set seen [dict create [$source getName] 1]
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[eco_only_reaches $net $pattern]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_sequential $inst]} {
        if {[regexp $pattern "[$inst getName]/[[$iterm getMTerm] getName]"]} {
          lappend cut $iterm
        }
        continue
      }
      set pure 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {![eco_only_reaches [$output getNet] $pattern]} {
            set pure 0
            if {![dict exists $seen [[$output getNet] getName]]} {
              dict set seen [[$output getNet] getName] 1
              lappend pending [$output getNet]
            }
          }
        }
      }
      if {$pure} {
        lappend cut $iterm
      }
    }
  }
  return $cut
}

# Logic value of a net for given values of some nets, through the combinational cells that drive it
proc eco_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [eco_is_sequential [$driver getInst]]} {
    error "eco: $name depends on more than [dict keys $values]"
  }
  set inst [$driver getInst]
  set in [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set in [[$iterm getMTerm] getName] [eco_value [$iterm getNet] $values]
    }
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_([a-z0-9]+?)_\d+$} $master -> kind]} {
    error "eco: no function for $master"
  }
  dict with in {}
  switch -- $kind {
    inv { return [expr {!$A}] }
    buf - dlygate4sd3 - dlygate4sd2 - dlygate4sd1 { return $A }
    nand2 { return [expr {!($A && $B)}] }
    nand2b { return [expr {!(!$A_N && $B)}] }
    nand3 { return [expr {!($A && $B && $C)}] }
    nand3b { return [expr {!(!$A_N && $B && $C)}] }
    nand4 { return [expr {!($A && $B && $C && $D)}] }
    nor2 { return [expr {!($A || $B)}] }
    nor2b { return [expr {!($A || !$B_N)}] }
    nor3 { return [expr {!($A || $B || $C)}] }
    nor4 { return [expr {!($A || $B || $C || $D)}] }
    and2 { return [expr {$A && $B}] }
    and3 { return [expr {$A && $B && $C}] }
    and4 { return [expr {$A && $B && $C && $D}] }
    or2 { return [expr {$A || $B}] }
    or3 { return [expr {$A || $B || $C}] }
    or4 { return [expr {$A || $B || $C || $D}] }
    xor2 { return [expr {$A ^ $B}] }
    xnor2 { return [expr {!($A ^ $B)}] }
    a21oi { return [expr {!(($A1 && $A2) || $B1)}] }
    a21o { return [expr {($A1 && $A2) || $B1}] }
    o21ai { return [expr {!(($A1 || $A2) && $B1)}] }
    a22oi { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
    mux2 { return [expr {$S ? $A1 : $A0}] }
    default { error "eco: no function for $master" }
  }
}

# ECO 1: a register bit changes its reset value by storing the other polarity, with a spare inverter at D
# and one between Q and its functional loads. The scan path stays on Q, so the chain does not invert.
proc eco_flip_polarity {flop_name} {
  set block [ord::get_db_block]
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL"} {
    error "eco: no register $flop_name"
  }
  lassign [$flop getLocation] x y
  set data [$flop findITerm D]
  set output [$flop findITerm Q]
  set data_net [$data getNet]
  set output_net [$output getNet]
  set stem [regsub -all {[^A-Za-z0-9]+} [regsub {\$.*} $flop_name ""] _]

  set inverted_data [eco_inverter $data_net $x $y eco_${stem}_d]
  eco_move_pin $data $inverted_data

  set functional {}
  foreach load [eco_input_loads $output_net] {
    if {![eco_scan_only $load]} {
      lappend functional $load
    }
  }
  set inverted_output [eco_inverter $output_net $x $y eco_${stem}_q]
  foreach load $functional {
    eco_move_pin $load $inverted_output
  }
  puts "eco: $flop_name stores the other polarity, [llength $functional] functional loads behind its Q inverter"
}

# Reroutes every touched net on the ECO's layers only. The stage must have started incremental global
# routing before its first edit.
# With keep_wires, touched nets keep their wiring and the router only mends opens and shorts at the moved pins.
proc eco_route {top_layer reports {keep_wires 0}} {
  if {!$keep_wires} {
    foreach net [dict values $::eco_touched] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco: [dict size $::eco_touched] nets rerouted"
  # The guides of the rerouted nets end at the top layer. The router itself keeps the flow's range, since
  # it stops on the untouched nets' guides above a lower top layer (DRT-0155).
  set_routing_layers -signal Metal2-$top_layer
  global_route -end_incremental
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

  # Antennas are repaired by jumpers to a higher layer and routing again, since a diode is a base-layer cell.
  # One round: in top-eco-1 the second and third rounds changed nothing.
  set rounds 0
  while {[set violations [check_antennas -report_file $reports/eco_antennas.rpt]] > 0 && $rounds < 1} {
    incr rounds
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  # a violation left here stays for sign-off's antenna check to judge
  puts "eco: $rounds antenna rounds by jumpers, $violations nets over the rule left (see $reports/eco_antennas.rpt)"
}

# Scan_en nets over the antenna rule after the ECO's routing that took a gate's SCE pin. Each gate and net
# is added to the avoid file, and the stage runs again from the base with the gate's pin on another net. In a
# session, the pin cannot simply move on: the net that gave it back keeps the mending route, and routed again
# whole it broke the rule as well (net4606 in a trial on top-eco-1 read 252.01 at fanout4594/A on Metal2
# with the pin and after a whole reroute without it), while the base's route of it was clean. Returns the
# number of gates added.
proc eco_antenna_avoid {reports avoid_file} {
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
  if {$violations == 0} {
    return 0
  }
  set file [open $reports/eco_antennas.rpt]
  set nets [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read $file]] {set name}]
  close $file
  set added 0
  set handle [open $avoid_file a]
  dict for {gate net} $::eco_gate_pins {
    if {$net in $nets} {
      puts $handle "$gate $net"
      puts "eco: $gate SCE on $net, which breaks the antenna rule; the next run avoids it"
      incr added
    }
  }
  close $handle
  if {!$added} {
    puts "eco: antenna violations on [join $nets {, }], none on a net that took a gate's SCE"
  }
  return $added
}
