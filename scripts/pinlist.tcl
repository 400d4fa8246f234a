#!/bin/sh
# restart under openroad, which takes no script arguments, so they travel in the environment \
exec env PINLIST_ARGS="$*" PINLIST_ROOT="$(cd "$(dirname "$0")/.." && pwd)" openroad -no_init -no_splash -exit -threads 2 "$0"

# usage: scripts/pinlist.tcl DATABASE [OUTPUT]

set arguments [expr {[info exists ::env(PINLIST_ARGS)] ? $::env(PINLIST_ARGS) : {}}]
set root [expr {[info exists ::env(PINLIST_ROOT)] ? $::env(PINLIST_ROOT) : [pwd]}]

proc fail {message} {
  puts "FAIL pinlist: $message"
  exit 1
}

if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  fail "usage: pinlist.tcl DATABASE \[OUTPUT\]"
}
set database [lindex $arguments 0]
set output [expr {[llength $arguments] == 2 ? [lindex $arguments 1] : "$root/doc/pinlist.rst"}]

# variant named in the header
set variant [expr {[info exists ::env(RELEASE_VARIANT)] ? $::env(RELEASE_VARIANT) : "base"}]
if {$variant ni {base eco}} {
  fail "RELEASE_VARIANT is $variant, not base or eco"
}
if {$variant eq "eco" && [file tail [file dirname $database]] ne "eco"} {
  fail "$database is not in an eco results folder"
}

if {![file readable $database]} {
  fail "no database at $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# bits of a bus joined as name[high:low], in the order first seen
proc port_groups {signals} {
  set groups {}
  foreach signal $signals {
    if {[regexp {^(.*)\[([0-9]+)\]$} $signal -> base bit]} {
      dict lappend groups $base $bit
    } else {
      dict set groups $signal {}
    }
  }
  set names {}
  dict for {base bits} $groups {
    if {$bits eq {}} {
      lappend names "``$base``"
    } else {
      set bits [lsort -integer $bits]
      lappend names "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
    }
  }
  return [join $names {, }]
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

# pad cells and their bond pads
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  # place_bondpad names each bond pad after its pad cell
  set name [$inst getName]
  set bond [$block findInst IO_BOND_$name]
  if {$bond eq "NULL" || [[$bond getMaster] getType] ne "COVER"} {
    fail "pad $name has no bond pad IO_BOND_$name"
  }
  set bond_terms [$bond getITerms]
  if {[llength $bond_terms] != 1 || [[lindex $bond_terms 0] getNet] eq "NULL"} {
    fail "bond pad of $name is not connected"
  }
  set net [[lindex $bond_terms 0] getNet]
  set signal [$net getName]

  # supply pads join their net to the ring; signal pads drive the bond pad from the I/O supply
  set kind [string tolower [$net getSigType]]
  if {$kind in {power ground}} {
    set direction $kind
    if {$signal in [list [net_of $inst vdd] [net_of $inst vss]]} {
      set domain "[net_of $inst vdd]/[net_of $inst vss]"
    } elseif {$signal in [list [net_of $inst iovdd] [net_of $inst iovss]]} {
      set domain "[net_of $inst iovdd]/[net_of $inst iovss]"
    } else {
      fail "supply pad $name brings in $signal, which is on none of its ring pins"
    }
  } else {
    set bterm [$block findBTerm $signal]
    if {$bterm eq "NULL"} {
      fail "bond pad of $name is on $signal, which is no chip port"
    }
    set direction [string tolower [$bterm getIoType]]
    set domain "[net_of $inst iovdd]/[net_of $inst iovss]"
  }

  # side of the nearest die edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]

  # clockwise from the northwest corner
  set order [dict get [list north $x east [expr {-$y}] south [expr {-$x}] west $y] $side]
  set bond_box [$bond getBBox]
  lappend pads [dict create side $side order $order instance $name cell [[$inst getMaster] getName] \
    signal $signal direction $direction domain $domain \
    x [um [expr {([$bond_box xMin] + [$bond_box xMax]) / 2.0}]] \
    y [um [expr {([$bond_box yMin] + [$bond_box yMax]) / 2.0}]]]
}

set sides {north east south west}
set numbered {}
foreach side $sides {
  set row {}
  foreach pad $pads {
    if {[dict get $pad side] eq $side} {
      lappend row [list [dict get $pad order] $pad]
    }
  }
  foreach entry [lsort -real -index 0 $row] {
    lappend numbered [lindex $entry 1]
  }
}

# required arrangement
set required_signals {
  north {clk}
  east {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
        out_valid out_sop out_clk out_ready}
  south {rst_n status[0] status[1] scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
         scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  west {smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5] smp_data[6] smp_data[7]
        smp_tag[0] smp_tag[1] smp_valid smp_clk}
}
set required_supplies {
  north {VDD 4 VSS 4 IOVDD 4 IOVSS 3}
  east {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
  south {VDD 1 VSS 1 IOVDD 0 IOVSS 1}
  west {VDD 1 VSS 1 IOVDD 1 IOVSS 1}
}
set pads_per_side 16
set supply_totals {VDD 7 VSS 7 IOVDD 6 IOVSS 6}

set errors {}
set counts {}
foreach side $sides {
  set signals {}
  set supplies {VDD 0 VSS 0 IOVDD 0 IOVSS 0}
  set total 0
  foreach pad $numbered {
    if {[dict get $pad side] ne $side} {
      continue
    }
    incr total
    set signal [dict get $pad signal]
    if {[dict get $pad direction] in {power ground}} {
      if {![dict exists $supplies $signal]} {
        lappend errors "$side: supply pad on unknown net $signal"
        continue
      }
      dict incr supplies $signal
    } else {
      lappend signals $signal
    }
  }
  if {$total != $pads_per_side} {
    lappend errors "$side: $total pads, $pads_per_side required"
  }
  set missing [lmap signal [dict get $required_signals $side] {expr {$signal in $signals ? [continue] : $signal}}]
  set extra [lmap signal $signals {expr {$signal in [dict get $required_signals $side] ? [continue] : $signal}}]
  if {$missing ne {}} {
    lappend errors "$side: missing [join $missing {, }]"
  }
  if {$extra ne {}} {
    lappend errors "$side: [join $extra {, }] belong to another side"
  }
  dict for {supply count} [dict get $required_supplies $side] {
    if {[dict get $supplies $supply] != $count} {
      lappend errors "$side: [dict get $supplies $supply] $supply pads, $count required"
    }
  }
  if {[dict get $supplies VDD] == 0 || [dict get $supplies VSS] == 0
      || [dict get $supplies IOVDD] + [dict get $supplies IOVSS] == 0} {
    lappend errors "$side: no core pair or no I/O supply"
  }
  dict set counts $side [dict create total $total signals [llength $signals] supplies $supplies ports [port_groups $signals]]
}

set totals {}
dict for {supply count} $supply_totals {
  set found 0
  foreach side $sides {
    incr found [dict get $counts $side supplies $supply]
  }
  dict set totals $supply $found
  if {$found != $count} {
    lappend errors "$found $supply pads in all, $count required"
  }
}
set core_pairs [expr {min([dict get $totals VDD], [dict get $totals VSS])}]

# every chip port has its own pad
set bonded [lmap pad $numbered {dict get $pad signal}]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $bonded} {
    lappend errors "port [$bterm getName] has no pad"
  }
}
set signal_names [lmap pad $numbered {expr {[dict get $pad direction] in {power ground} ? [continue] : [dict get $pad signal]}}]
if {[llength [lsort -unique $signal_names]] != [llength $signal_names]} {
  lappend errors "a signal has more than one pad"
}

set first [lindex $numbered 0]
if {[dict get $first side] ne "north" || [dict get $first signal] ne "clk"} {
  lappend errors "pin 1 is [dict get $first signal] on the [dict get $first side] side, not clk on the north side"
}

if {[llength $numbered] != 4 * $pads_per_side} {
  lappend errors "[llength $numbered] pads in all"
}
if {$errors ne {}} {
  foreach error $errors {
    puts "pinlist: $error"
  }
  fail "the pad ring does not match the specification"
}

# document
set source [expr {[string first $root/ $database] == 0 ? [string range $database [string length $root/] end] : $database}]
set checksum [string range [lindex [exec sha256sum $database] 0] 0 15]
set handle [open $output w]
if {$variant eq "base"} {
  puts $handle ".. generated by scripts/pinlist.tcl from the top's final database; do not edit, rerun make pinlist"
} else {
  puts $handle ".. generated by scripts/pinlist.tcl from the top's final database of variant $variant, $source\
    (sha256 $checksum...); do not edit, rerun make pinlist RELEASE_VARIANT=$variant"
}
puts $handle ""
puts $handle "Interlocka-DFE pin list"
puts $handle "======================="
puts $handle ""
puts $handle "Interlocka-DFE is packaged in a 64-pin QFN with one bond pad for each package pin."
puts $handle "Interlocka-DFE specification, section Pad ring, gives no package pin numbering, so pin 1 is the first north pad beside the northwest corner and the pins are counted clockwise: north from west to east, east from north to south, south from east to west and west from south to north."
puts $handle "This list is generated by ``scripts/pinlist.tcl`` from ``$source`` (sha256 $checksum...)."
puts $handle "The centres are those of the bond pads, in um from the southwest corner of the [format %g [um [$die xMax]]] x [format %g [um [$die yMax]]] um die."
puts $handle "A signal pad's domain is the I/O supply that drives its bond pad."
puts $handle ""
puts $handle "Pins"
puts $handle "----"
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {Pin Side Instance Cell Signal Direction Domain "x (um)" "y (um)"} {
  puts $handle "   [expr {$heading eq "Pin" ? "* -" : "  -"}] $heading"
}
set number 0
foreach pad $numbered {
  incr number
  puts $handle "   * - $number"
  foreach key {side instance cell signal direction domain x y} {
    set value [dict get $pad $key]
    if {$key in {instance cell signal}} {
      set value "``$value``"
    }
    puts $handle "     - $value"
  }
}
puts $handle ""
puts $handle "Arrangement"
puts $handle "-----------"
puts $handle ""
puts $handle "The script counts the pads of each side and fails unless they are arranged as that section requires."
puts $handle ""
puts $handle ".. list-table::"
puts $handle "   :header-rows: 1"
puts $handle ""
foreach heading {Side Pads "Signal pads" VDD VSS IOVDD IOVSS Ports} {
  puts $handle "   [expr {$heading eq "Side" ? "* -" : "  -"}] $heading"
}
foreach side $sides {
  puts $handle "   * - $side"
  puts $handle "     - [dict get $counts $side total]"
  puts $handle "     - [dict get $counts $side signals]"
  foreach supply {VDD VSS IOVDD IOVSS} {
    puts $handle "     - [dict get $counts $side supplies $supply]"
  }
  puts $handle "     - [dict get $counts $side ports]"
}
puts $handle "   * - all"
puts $handle "     - [llength $numbered]"
puts $handle "     - [llength $signal_names]"
foreach supply {VDD VSS IOVDD IOVSS} {
  puts $handle "     - [dict get $totals $supply]"
}
puts $handle "     -"
puts $handle ""
puts $handle "Every side holds $pads_per_side pads."
puts $handle "The sample port (``smp_*``) is on the west side, the output port (``out_*``) on the east side, and reset, status and test ports on the south side."
puts $handle "There are $core_pairs core VDD/VSS pairs, [dict get $totals IOVDD] IOVDD and [dict get $totals IOVSS] IOVSS pads, and every side has at least one core pair and one I/O supply pad."
puts $handle "``clk`` is pin 1, the first north slot beside the northwest corner."
close $handle
puts "PASS pinlist: [llength $numbered] pads written to $output"
