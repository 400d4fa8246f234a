#!/bin/sh
# restart under openroad, which takes no script arguments, so they travel in the environment \
exec env CHECK_FLOORPLAN_ARGS="$*" CHECK_FLOORPLAN_ROOT="$(cd "$(dirname "$0")/.." && pwd)" openroad -exit -no_splash "$0"

# usage: scripts/check_floorplan.tcl LEVEL DATABASE [-floorplan DATABASE] [-scan none|replaced|stitched]
#
# LEVEL is interlocka or dfe_engine. The utilization is read from the first floorplan (2_1_floorplan.odb
# beside DATABASE unless -floorplan names it). -scan says how far scan has come at this level: none skips
# the scan items and says so, replaced (the default) requires every flop to be a scan flop, and stitched
# also traces each chain from its scan_in to its scan_out, so that an unstitched chain fails only once
# stitching is part of the flow. With RELEASE_VARIANT=eco, DATABASE is still the base's, and the ECO'd
# final database in the eco folder beside it is checked in its place.

set arguments [expr {[info exists ::env(CHECK_FLOORPLAN_ARGS)] ? $::env(CHECK_FLOORPLAN_ARGS) : {}}]
set root [expr {[info exists ::env(CHECK_FLOORPLAN_ROOT)] ? $::env(CHECK_FLOORPLAN_ROOT) : [pwd]}]
set level [lindex $arguments 0]
set database [lindex $arguments 1]
set floorplan_database ""
set scan_stage replaced
foreach {option value} [lrange $arguments 2 end] {
  switch -- $option {
    -floorplan { set floorplan_database $value }
    -scan { set scan_stage $value }
    default {
      puts "usage: check_floorplan.tcl LEVEL DATABASE \[-floorplan DATABASE\] \[-scan none|replaced|stitched\]"
      exit 1
    }
  }
}
if {$level ni {interlocka dfe_engine} || $database eq "" || $scan_stage ni {none replaced stitched}} {
  puts "usage: check_floorplan.tcl LEVEL DATABASE \[-floorplan DATABASE\] \[-scan none|replaced|stitched\]"
  exit 1
}
if {$floorplan_database eq ""} {
  set floorplan_database [file join [file dirname $database] 2_1_floorplan.odb]
}

# The metal-only ECO keeps the base's floorplan and placement and writes no database before its final one,
# so the utilization is still that of the base's first floorplan.
set variant [expr {[info exists ::env(RELEASE_VARIANT)] ? $::env(RELEASE_VARIANT) : "base"}]
if {$variant eq "eco"} {
  if {[file tail [file dirname $database]] ne "base"} {
    puts "FAIL database: $database is not in a base results folder, so it has no eco folder beside it"
    puts "CHECK FLOORPLAN FAIL $level"
    exit 1
  }
  set database [file join [file dirname [file dirname $database]] eco 6_final.odb]
  puts "eco: $database, first floorplan $floorplan_database"
} elseif {$variant ne "base"} {
  puts "FAIL variant: RELEASE_VARIANT is $variant, not base or eco"
  puts "CHECK FLOORPLAN FAIL $level"
  exit 1
}

set failures 0
proc pass {item message} {
  puts "PASS $item: $message"
}
# open items of signoff/pending under floorplan/LEVEL/ITEM stay printed but do not fail the check
set pending_rows {}
set pending_file [file join $root signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "floorplan/$level/*" $key]} {
      dict set pending_rows [string range $key [string length "floorplan/$level/"] end] 0
    }
  }
  close $handle
}

proc fail {item message} {
  foreach pattern [dict keys $::pending_rows] {
    if {[string match $pattern $item]} {
      puts "OPEN $item: $message (listed in signoff/pending)"
      dict incr ::pending_rows $pattern
      return
    }
  }
  puts "FAIL $item: $message"
  incr ::failures
}
proc skip {item message} {
  puts "SKIP $item: $message"
}

# plan
set utilization_target 53.0
set utilization_tolerance 1.0
set halo_um [dict create RM_IHPSG13_* 40.0 dfe_engine 10.0]
set partition_sides [dict create pb_* west so_* east * south]

# first floorplan utilization
if {![file readable $floorplan_database]} {
  fail utilization "no first floorplan at $floorplan_database"
} elseif {[catch {exec [file join $root scripts utilization.tcl] $floorplan_database} report]} {
  fail utilization "scripts/utilization.tcl failed on $floorplan_database: [lindex [split $report \n] end]"
} elseif {![regexp {FIGURE utilization_pct ([0-9.]+)} $report -> utilization]} {
  fail utilization "no utilization figure from $floorplan_database"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail utilization "$utilization% at the first floorplan, planned $utilization_target% +- $utilization_tolerance"
} else {
  pass utilization "$utilization% at the first floorplan"
}

if {![file readable $database]} {
  fail database "no database at $database"
  puts "CHECK FLOORPLAN FAIL $level"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macros_of {master_name} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $found]
}

# side of a box nearest to the edges of an outline
proc nearest_side {box outline} {
  set distance [dict create \
    west [expr {[$box xMin] - [$outline xMin]}] \
    east [expr {[$outline xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$outline yMin]}] \
    north [expr {[$outline yMax] - [$box yMax]}]]
  set best ""
  dict for {side value} $distance {
    if {$best eq "" || $value < [dict get $distance $best]} {
      set best $side
    }
  }
  return $best
}

proc oriented_side {side orient} {
  set flip_y [expr {$orient in {MX R180}}]
  set flip_x [expr {$orient in {MY R180}}]
  if {$flip_y && $side eq "south"} { return north }
  if {$flip_y && $side eq "north"} { return south }
  if {$flip_x && $side eq "west"} { return east }
  if {$flip_x && $side eq "east"} { return west }
  return $side
}

proc planned_partition_side {pin} {
  dict for {pattern side} $::partition_sides {
    if {[string match $pattern $pin]} {
      return $side
    }
  }
}

# SRAM pins lie along the bottom edge of the R0 view
proc pin_side {inst} {
  return [oriented_side south [$inst getOrient]]
}

# macro keep-outs
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    lappend cells $inst
  }
}
foreach macro [macros] {
  set halo ""
  dict for {pattern value} $halo_um {
    if {[string match $pattern [[$macro getMaster] getName]]} {
      set halo [expr {round($value * $dbu)}]
    }
  }
  if {$halo eq ""} {
    fail keepout/[$macro getName] "no planned halo for [[$macro getMaster] getName]"
    continue
  }
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend inside [$cell getName]
    }
  }
  if {[llength $inside]} {
    fail keepout/[$macro getName] "[llength $inside] cells within [um $halo] um, first [lindex $inside 0]"
  } else {
    pass keepout/[$macro getName] "[um $halo] um halo free of cells"
  }
}

# macro orientations
proc expect_orient {inst orient} {
  if {[$inst getOrient] eq $orient} {
    pass orientation/[$inst getName] $orient
  } else {
    fail orientation/[$inst getName] "[$inst getOrient], planned $orient"
  }
}

# two SRAMs face each other when the lower one's pins face up and the upper one's face down
proc expect_facing {lower upper what} {
  set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
  if {[pin_side $lower] eq "north" && [pin_side $upper] eq "south" && $gap > 0} {
    pass facing/[$lower getName] "$what: pins face a $gap um channel with [$upper getName]"
  } else {
    fail facing/[$lower getName] "$what: [$lower getOrient] below [$upper getOrient] across $gap um, planned MX below R0"
  }
}

if {$level eq "interlocka"} {
  foreach {name orient} {u_eng_fwd R0 u_eng_rev MX} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail orientation/$name "instance missing"
    } else {
      expect_orient $inst $orient
    }
  }

  set packet_buffers [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
  if {[llength $packet_buffers] != 4} {
    fail orientation/packet_buffers "[llength $packet_buffers] packet buffer SRAMs, planned 4"
  } else {
    expect_facing [lindex $packet_buffers 0] [lindex $packet_buffers 1] "packet buffer pair"
    expect_facing [lindex $packet_buffers 2] [lindex $packet_buffers 3] "packet buffer pair"
  }

  set soft_buffers [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
  if {[llength $soft_buffers] != 2} {
    fail orientation/soft_buffers "[llength $soft_buffers] soft-output SRAMs, planned 2"
  } else {
    expect_facing [lindex $soft_buffers 0] [lindex $soft_buffers 1] "soft-output SRAMs around the free band"
  }
} else {
  set coefficient_srams [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
  if {[llength $coefficient_srams] != 2} {
    fail orientation/coefficient_srams "[llength $coefficient_srams] coefficient SRAMs, planned 2"
  } else {
    expect_orient [lindex $coefficient_srams 0] MX
    expect_orient [lindex $coefficient_srams 1] R0
  }
}

# pin sides
proc planned_pad_side {name} {
  if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([0-9]+)$} $name -> supply index]} {
    set sides [dict get {
      vdd {north north north north west east south}
      vss {north north north north west east south}
      iovdd {north north north north west east}
      iovss {north north north west east south}
    } $supply]
    return [lindex $sides $index]
  }
  switch -glob -- $name {
    u_pad_clk { return north }
    u_pad_smp_* { return west }
    u_pad_out_* { return east }
    u_pad_rst_n - u_pad_status_* - u_pad_scan_* - u_pad_test_mode { return south }
  }
  return ""
}

if {$level eq "interlocka"} {
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match u_pad_* [$inst getName]]} {
      lappend pads $inst
    }
  }
  if {[llength $pads] != 64} {
    fail pads "[llength $pads] pads, planned 64"
  }
  set wrong {}
  foreach pad $pads {
    set planned [planned_pad_side [$pad getName]]
    set side [nearest_side [$pad getBBox] $die]
    if {$planned eq "" || $side ne $planned} {
      lappend wrong "[$pad getName] $side (planned $planned)"
    }
  }
  if {[llength $wrong]} {
    fail pin_sides/pads "[llength $wrong] pads off their side: [lrange $wrong 0 4]"
  } else {
    pass pin_sides/pads "[llength $pads] pads on their planned sides"
  }

  # clk next to the northwest corner, sample port packed at the southwest corner, output port mid east
  set north_pads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap pad $pads {expr {[nearest_side [$pad getBBox] $::die] eq "north" ? $pad : [continue]}}]]
  if {[[lindex $north_pads 0] getName] eq "u_pad_clk"} {
    pass pad_order/clk "first north slot from the northwest corner"
  } else {
    fail pad_order/clk "first north slot holds [[lindex $north_pads 0] getName]"
  }
  set west_pads [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [lmap pad $pads {expr {[nearest_side [$pad getBBox] $::die] eq "west" ? $pad : [continue]}}]]
  set sample_slots [lmap pad [lrange $west_pads 0 11] {$pad getName}]
  if {[llength [lsearch -all -glob $sample_slots u_pad_smp_*]] == 12 && "u_pad_smp_clk" ni [list [lindex $sample_slots 0] [lindex $sample_slots end]]} {
    pass pad_order/sample_port "12 sample pads fill the west side from the southwest corner, smp_clk among them"
  } else {
    fail pad_order/sample_port "lowest 12 west slots hold $sample_slots"
  }
  set output_centres {}
  foreach pad $pads {
    if {[string match u_pad_out_* [$pad getName]]} {
      lappend output_centres [expr {([[$pad getBBox] yMin] + [[$pad getBBox] yMax]) / 2.0}]
    }
  }
  set output_middle [expr {([tcl::mathfunc::min {*}$output_centres] + [tcl::mathfunc::max {*}$output_centres]) / 2.0}]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  if {abs($output_middle - $die_middle) < 0.1 * [$die dy]} {
    pass pad_order/output_port "output port centred [um [expr {$output_middle - $die_middle}]] um from the middle of the east side"
  } else {
    fail pad_order/output_port "output port centred [um [expr {$output_middle - $die_middle}]] um from the middle of the east side"
  }

  # partition pins, by the side of the placed engine that each faces
  foreach name {u_eng_fwd u_eng_rev} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set wrong {}
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set planned [oriented_side [planned_partition_side $pin] [$inst getOrient]]
      set side [nearest_side [$iterm getBBox] [$inst getBBox]]
      incr count
      if {$side ne $planned} {
        lappend wrong "$pin $side (planned $planned)"
      }
    }
    if {[llength $wrong]} {
      fail pin_sides/$name "[llength $wrong] of $count pins off their side: [lrange $wrong 0 4]"
    } else {
      pass pin_sides/$name "$count pins on their planned sides"
    }
  }
} else {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$bterm getName]
    set planned [planned_partition_side $pin]
    set box [$bterm getBBox]
    incr count
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend wrong "$pin unplaced"
    } elseif {[nearest_side $box $die] ne $planned} {
      lappend wrong "$pin [nearest_side $box $die] (planned $planned)"
    }
  }
  if {[llength $wrong]} {
    fail pin_sides/ports "[llength $wrong] of $count pins off their side: [lrange $wrong 0 4]"
  } else {
    pass pin_sides/ports "$count pins on their planned sides"
  }
}

# routing layers, from the level's flow settings against the specification's limit
proc setting {file name} {
  set value ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)" $line -> found]} {
      set value $found
    }
  }
  close $handle
  return $value
}

set config [file join $root flow $level config.mk]
set limits [file join $root signoff $level.limits.toml]
set tech [[ord::get_db] getTech]
if {![file readable $config] || ![file readable $limits]} {
  fail routing_layers "cannot read $config or $limits"
} else {
  set top_layer [setting $config MAX_ROUTING_LAYER]
  if {$top_layer eq ""} {
    set top_layer [setting $::env(FLOW_HOME)/platforms/ihp-sg13g2/config.mk MAX_ROUTING_LAYER]
  }
  set handle [open $limits]
  regexp {top_layer\s*=\s*"([^"]+)"} [read $handle] -> limit_layer
  close $handle
  if {![info exists limit_layer] || [$tech findLayer $top_layer] eq "NULL"} {
    fail routing_layers "no top routing layer in the settings ($top_layer) or the limits"
  } elseif {[[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer $limit_layer] getRoutingLevel]} {
    fail routing_layers "signal routing up to $top_layer, above $limit_layer"
  } else {
    pass routing_layers "signal routing up to $top_layer, limit $limit_layer"
  }
}

# scan flops
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops $inst
  }
}
if {$scan_stage eq "none"} {
  skip scan "scan is not inserted at this level yet ([llength $plain_flops] plain flops)"
} elseif {[llength $plain_flops] || ![llength $scan_flops]} {
  set first [expr {[llength $plain_flops] ? [[lindex $plain_flops 0] getName] : "none"}]
  fail scan "[llength $plain_flops] of [expr {[llength $plain_flops] + [llength $scan_flops]}] flops not replaced, first $first"
} else {
  pass scan "all [llength $scan_flops] flops are scan flops"
}

# scan chains
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next element of a chain after a net: a breadth-first search through buffers, inverters, delay cells,
# lockup latches and AND or NAND gates (the top holds each scan_out low outside test mode), since a flop's output may also feed functional buffers and repair may have buffered
# the scan path. A scan input (SCD) is driven by one chain element only, so any found in this tree is the
# successor. Returns the kind (flop, engine, pad, port or none), the instance or name, and the net after it.
# A pad or port ends the chain only when no scan input is found. After routing, the hold buffers on the scan
# path can put the next SCD deeper than a pad that the same flop drives (a status register at the top).
proc chain_successor {net} {
  set queue [list $net]
  set seen [dict create]
  set ending [list none "" NULL]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [lindex $ending 0] eq "none"} {
        set ending [list port [$bterm getName] NULL]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        return [list flop $inst [[$inst findITerm Q] getNet]]
      } elseif {$master eq "dfe_engine" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        return [list engine $inst [[$inst findITerm "scan_out\[$bit\]"] getNet]]
      } elseif {[string match sg13g2_IOPadOut* $master]} {
        if {[lindex $ending 0] eq "none"} {
          set ending [list pad [string map {u_pad_ ""} [$inst getName]] NULL]
        }
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dllrq|dlhq|and2|nand2)} $master]} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $ending
}

# follow a chain from a net through scan flops and partition chains
proc trace_chain {net} {
  set flops 0
  set path {}
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    lassign [chain_successor $net] kind found next
    switch $kind {
      flop { incr flops }
      engine { lappend path [$found getName] }
      pad - port { return [list $found $flops $path] }
      none { return [list "" $flops $path] }
    }
    set net $next
  }
  return [list "" $flops $path]
}

proc chain_start {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    return NULL
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPadIn [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  return $net
}

if {$scan_stage ne "stitched"} {
  skip chains "chains are not stitched at this stage; -scan stitched turns an unstitched chain into a failure"
} else {
  set chains [expr {$level eq "interlocka" ? 4 : 2}]
  set planned_partition {0 u_eng_fwd 1 u_eng_fwd 2 u_eng_rev 3 u_eng_rev}
  for {set index 0} {$index < $chains} {incr index} {
    lassign [trace_chain [chain_start $index]] end flops path
    set expected [expr {$level eq "interlocka" ? "scan_out_$index" : "scan_out\[$index\]"}]
    if {$end ne $expected} {
      fail chain/$index "not stitched: scan_in\[$index\] reaches [expr {$end eq "" ? "no output" : $end}] after $flops flops"
    } elseif {$level eq "interlocka" && $path ne [dict get $planned_partition $index]} {
      fail chain/$index "passes [expr {$path eq "" ? "no engine" : $path}], planned [dict get $planned_partition $index]"
    } else {
      pass chain/$index "scan_in\[$index\] to $end through $flops flops [join $path]"
    }
  }
}

dict for {pattern count} $pending_rows {
  if {$count == 0} {
    puts "FAIL pending/$pattern: listed in signoff/pending but nothing fails under it, so the row must go"
    incr failures
  }
}

if {$failures} {
  puts "CHECK FLOORPLAN FAIL $level: $failures items failed"
  exit 1
}
set open_items 0
dict for {pattern count} $pending_rows {
  incr open_items $count
}
if {$open_items} {
  puts "CHECK FLOORPLAN OPEN $level: $open_items items failed, each listed in signoff/pending"
  exit 0
}
puts "CHECK FLOORPLAN PASS $level"
