#!/bin/sh
# restart under openroad, which takes no script arguments, so they travel in the environment \
exec env SPARE_ARGS="$*" openroad -exit -no_splash "$0"

# usage: scripts/spare_report.tcl LEVEL DATABASE
# Fails unless spares make up 1% of the logic cells and every logic cell lies within the level's reach of a
# full cluster. A spare counts as used once any of its inputs leaves its tie net or its output drives a net.
# A spare flop's clock is on the tree from the start and is not counted.

set argv [expr {[info exists ::env(SPARE_ARGS)] ? $::env(SPARE_ARGS) : {}}]
if {[llength $argv] != 2 || [lindex $argv 0] ni {dfe_engine interlocka}} {
  puts "usage: spare_report.tcl dfe_engine|interlocka DATABASE"
  exit 1
}
set level [lindex $argv 0]
set database [lindex $argv 1]
set reach_um [dict get {dfe_engine 150 interlocka 300} $level]
set kinds_per_cluster 14

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spares by cluster
set clusters [dict create]
set kinds [dict create]
set used [dict create]
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(tie)?\d+$} [$inst getName] -> cluster tie]} {
    continue
  }
  if {$tie ne ""} {
    incr ties
    continue
  }
  set kind [[$inst getMaster] getName]
  dict incr kinds $kind
  set box [$inst getBBox]
  dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set in_use 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match "spare_${cluster}_low*" [$net getName]]} {
        set in_use 1
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set in_use 1
    }
  }
  if {$in_use} {
    dict incr used $cluster
    dict incr used_kinds $kind
  }
}

# full clusters and their centres
set centres {}
dict for {cluster places} $clusters {
  if {[dict exists $used $cluster] || [llength $places] != $kinds_per_cluster} {
    continue
  }
  set x 0
  set y 0
  foreach place $places {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  lappend centres [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# logic cells and their distance to the nearest full cluster
set logic 0
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || [string match "spare_*" [$inst getName]] ||
      [string match "*fill*" $name] || [string match "*decap*" $name]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    set worst inf
    set worst_cell [$inst getName]
  } elseif {$worst ne "inf" && $nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}

set spares [tcl::mathop::+ 0 {*}[dict values $kinds]]
set percent [expr {$logic > 0 ? 100.0 * $spares / $logic : 0}]
puts "$level: $logic logic cells, $spares spare cells ([format %.2f $percent]%) and $ties ties in [dict size $clusters] clusters, [llength $centres] full"
foreach kind [lsort [dict keys $kinds]] {
  set taken [expr {[info exists used_kinds] && [dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
  puts [format "  %-22s %5d spare %5d used %5d left" $kind [dict get $kinds $kind] $taken [expr {[dict get $kinds $kind] - $taken}]]
}

set failed 0
if {$percent < 1.0} {
  puts "FAIL: spares are [format %.2f $percent]% of the logic cells, below 1%"
  set failed 1
}
if {$worst eq "inf"} {
  puts "FAIL: no full cluster"
  set failed 1
} else {
  set worst_um [expr {double($worst) / $dbu}]
  puts [format "worst distance to a full cluster: %.1f um at %s (limit %d um)" $worst_um $worst_cell $reach_um]
  if {$worst_um > $reach_um} {
    puts "FAIL: a logic cell lies farther than $reach_um um from a full cluster"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS"
