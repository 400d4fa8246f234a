# Spare clusters for metal-only ECOs, inserted after global placement, after the scan chains are stitched,
# so that no spare joins a chain. Every input is tied low, the flop's reset too, so that a spare flop holds 0
# and no spare output toggles. Gates and ties are dont_touch to keep them out of timing and hold repair. The
# flop is left free, since a dont_touch flop stops the tree builder. Its clock goes on the given clock net, or,
# without one, on a tie until clock_spare_flops hangs it on a leaf of the built tree. Sign-off's timer
# counts an unclocked flop as an unconstrained register.

set ::spare_kinds {
  sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1
}

# each tie drives at most this many inputs, within the library's fanout limit of 8
set ::spare_tie_loads 7

# max_utilization leaves out bins fuller than that share of their area, for a level whose channels
# must keep room for later repair
proc insert_spare_clusters {radius_um {clock_net ""} {max_utilization ""}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {25 * $dbu}]
  set reach [expr {int($radius_um * $dbu / $bin)}]

  # Logic cells and their area per 25 um bin. A later pass over cells added since (a clock trunk, the
  # placement repair's repeaters) counts the clusters already placed and numbers its own after them.
  set occupied [dict create]
  set used_area [dict create]
  set placed_clusters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> number]} {
      set box [$inst getBBox]
      dict lappend placed_clusters $number [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[$master getType] ne "CORE" || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    dict incr occupied "$x $y"
    dict incr used_area "$x $y" [expr {[$box getDX] * [$box getDY]}]
  }
  # a bin's utilization counts against its area outside macros and placement blockages
  set candidates $used_area
  if {$max_utilization ne ""} {
    set blocked {}
    foreach blockage [$block getBlockages] {
      lappend blocked [$blockage getBBox]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend blocked [$inst getBBox]
      }
    }
    set core [$block getCoreArea]
    set candidates [dict create]
    set inner [dict create]
    set open [dict create]
    dict for {key area} $used_area {
      lassign $key x y
      set free [expr {double($bin) * $bin}]
      foreach box $blocked {
        set dx [expr {min(($x + 1) * $bin, [$box xMax]) - max($x * $bin, [$box xMin])}]
        set dy [expr {min(($y + 1) * $bin, [$box yMax]) - max($y * $bin, [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set free [expr {$free - double($dx) * $dy}]
        }
      }
      # Global placement leaves some cells over the macros, so a bin mostly under a macro or blockage is never
      # a site. In a channel between macros, a cluster at the core's edge sat in a dead end that legalization
      # could not clear (a packet writer register at global route in the base at 651b490), so bins within
      # 50 um of the core's edge come last.
      if {$free < 0.5 * $bin * $bin} {
        continue
      }
      dict set open $key $area
      if {$x * $bin > [$core xMin] + 2 * $bin && ($x + 1) * $bin < [$core xMax] - 2 * $bin
          && $y * $bin > [$core yMin] + 2 * $bin && ($y + 1) * $bin < [$core yMax] - 2 * $bin} {
        dict set inner $key $area
        if {$free >= 0.9 * $bin * $bin && $area <= $max_utilization * $free} {
          dict set candidates $key $area
        }
      }
    }
  }

  # greedy cover: each cluster goes to the bin that covers most uncovered cells within the reach, and the
  # clusters already placed cover theirs
  set uncovered $occupied
  dict for {number places} $placed_clusters {
    set sum_x 0
    set sum_y 0
    foreach place $places {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    set x [expr {$sum_x / [llength $places] / $bin}]
    set y [expr {$sum_y / [llength $places] / $bin}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set span [expr {$reach - abs($dx)}]
      for {set dy -$span} {$dy <= $span} {incr dy} {
        dict unset uncovered "[expr {$x + $dx}] [expr {$y + $dy}]"
      }
    }
  }
  set sites {}
  while {[dict size $uncovered] > 0} {
    # bins clear of macros and blockages and under the utilization limit first, then any open bin away from
    # the core's edge, then any open bin
    set best_key ""
    set pools [list $candidates]
    if {$max_utilization ne ""} {
      set pools [list $candidates $inner $open]
    }
    foreach pool $pools {
      set best_gain 0
      dict for {key area} $pool {
        lassign $key x y
        set gain 0
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
          set span [expr {$reach - abs($dx)}]
          for {set dy -$span} {$dy <= $span} {incr dy} {
            set near "[expr {$x + $dx}] [expr {$y + $dy}]"
            if {[dict exists $uncovered $near]} {
              incr gain [dict get $uncovered $near]
            }
          }
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_key $key
        }
      }
      if {$best_key ne ""} {
        break
      }
    }
    if {$best_key eq ""} {
      # cells that global placement left over a macro, which legalization moves to the nearest open rows
      puts "spares: [dict size $uncovered] bins of logic under macros or blockages reach no open bin"
      break
    }
    lappend sites $best_key
    lassign $best_key x y
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      set span [expr {$reach - abs($dx)}]
      for {set dy -$span} {$dy <= $span} {incr dy} {
        dict unset uncovered "[expr {$x + $dx}] [expr {$y + $dy}]"
      }
    }
  }

  # clusters of three rows around the bin's centre; detailed placement legalizes them
  set tie_master [$db findMaster sg13g2_tielo]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set untouchable {}
  set cluster [expr {[dict size $placed_clusters] ? [tcl::mathfunc::max {*}[dict keys $placed_clusters]] + 1 : 0}]
  set first_cluster $cluster
  foreach key $sites {
    lassign $key x y
    set x0 [expr {$x * $bin + $bin / 2 - 15 * $dbu}]
    set y0 [expr {$y * $bin + $bin / 2 - $row_height}]
    set tie_index 0
    set tie_net ""
    set tie_loads $::spare_tie_loads
    set cell_index 0
    foreach kind $::spare_kinds {
      set master [$db findMaster $kind]
      set inst [odb::dbInst_create $block $master "spare_${cluster}_${cell_index}"]
      $inst setLocation [expr {$x0 + ($cell_index % 5) * 6 * $dbu}] [expr {$y0 + ($cell_index / 5) * $row_height}]
      $inst setPlacementStatus PLACED
      if {$kind ne "sg13g2_sdfrbpq_1"} {
        lappend untouchable $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$clock_net ne "" && [$mterm getSigType] eq "CLOCK"} {
          [$inst findITerm [$mterm getName]] connect $clock_net
          continue
        }
        if {$tie_loads >= $::spare_tie_loads} {
          set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tie${tie_index}"]
          $tie setLocation [expr {$x0 + 30 * $dbu + $tie_index * 3 * $dbu}] [expr {$y0 + $row_height}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block "spare_${cluster}_low${tie_index}"]
          lappend untouchable $tie $tie_net
          [$tie findITerm L_LO] connect $tie_net
          incr tie_index
          set tie_loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
      incr cell_index
    }

    # one tie high, for an input that an ECO must hold at 1
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "spare_${cluster}_tie${tie_index}"]
    $tie setLocation [expr {$x0 + 30 * $dbu + $tie_index * 3 * $dbu}] [expr {$y0 + $row_height}]
    $tie setPlacementStatus PLACED
    lappend untouchable $tie
    incr cluster
  }

  # dont_touch only once every pin is connected
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  puts "spares: [expr {$cluster - $first_cluster}] clusters of [llength $::spare_kinds] cells within ${radius_um} um of the logic, [dict size $placed_clusters] placed before"
}

# leaf nets of the built tree: clock nets that a tree buffer drives into register clock pins. gated leaves lie
# below a clock gate
proc clock_leaf_nets {} {
  set leaves {}
  set gated {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      continue
    }
    lappend leaves $net
    while {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gated $net
    }
  }
  return [list $leaves $gated]
}

# Each spare flop whose clock is still tied moves to the nearest leaf net that has room under the fanout limit,
# so that it stands level with the registers there and adds no branch of its own. A gated leaf within reach_um
# comes first.
proc clock_spare_flops {max_fanout reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_leaf_nets] leaves gated
  set loads [dict create]
  foreach net $leaves {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    dict set loads [$net getName] $count
  }
  set moved 0
  set on_gated 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      continue
    }
    set clock [$inst findITerm CLK]
    set tie [$clock getNet]
    if {![string match spare_* [$tie getName]]} {
      continue
    }
    lassign [$clock getAvgXY] found x y
    set nearest ""
    foreach choice [list $gated $leaves] {
      set best inf
      foreach net $choice {
        if {[dict get $loads [$net getName]] >= $max_fanout} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best} {
              set best $distance
              set nearest $net
            }
          }
        }
      }
      if {$nearest ne "" && ($choice eq $leaves || $best <= $reach_um * $dbu)} {
        break
      }
      set nearest ""
    }
    if {$nearest eq ""} {
      error "clock_spare_flops: no leaf net with room for [$inst getName]"
    }
    if {[lsearch -exact $gated $nearest] >= 0} {
      incr on_gated
    }
    $tie setDoNotTouch 0
    $clock disconnect
    $clock connect $nearest
    $tie setDoNotTouch 1
    dict incr loads [$nearest getName]
    incr moved
    set farthest [expr {max($farthest, $best)}]
  }
  puts [format "spares: %d spare flops on leaf nets, %d of them gated, the farthest %.0f um from its leaf buffer" \
    $moved $on_gated [expr {$farthest / double($dbu)}]]
}
