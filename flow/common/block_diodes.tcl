# Antenna diodes at the hardened blocks: the two engines and the six SRAMs.
#
# check_antennas does not see the metal and gates inside a block, and a block's own wire can take a large
# share of the rule: an SRAM address pin's wire inside the macro takes up to 41% of the ratio of 200. The
# rule counts a driver or a diode only from the metal layer that joins it to the gate, as the project's
# antenna check counts it (scripts/antenna_check.sh). So every block input and every gate that a block output
# drives gets an sg13g2_antennanp of its own beside the pin, where the router can join it on the lowest
# metals, on every net that crosses a block's edge, whether or not the net breaks the rule in this routing:
# a new route moves the faults to other nets.
#
# A gate that an SRAM output drives has no diode added: the SRAM's LEF gives each output pin its driver's
# diffusion on the pin's own layer (ANTENNADIFFAREA on Metal2), so the net's wire joins the driver where it
# reaches the pin. An engine's output pin carries no such value, and its loads get their diodes.
#
# A block input driven by a tie cell has no diode added. Each tie cell drives one pin (the flow's tie fanout
# repair) and stands beside it outside the halo, where a diode would stand, and its drain is joined to the
# net on Metal1 as a diode's would be.
#
# add_block_diodes adds a diode where a pin has none on its net within reach, so that it can run again after
# a repair has put new cells between a block pin and its old diode. It returns the number of diodes added;
# the caller legalizes them. The SRAMs' diodes go in after global routing and the flow's repair on its
# parasitics (place_block_diodes), since with them in place before it the repair's legalization failed in
# the channel between packet buffers 0 and 1, where the cells fill about 70% of the rows.

# Reach from a pin within which a diode on its net counts as beside it, in um: 50 um, beyond a block's halo.
# Legalization moved diodes up to 32 um along the full rows at the engine's SRAM pins in a trial
proc block_diode_halo {inst} {
  if {![[$inst getMaster] isBlock]} {
    return 0
  }
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    return $::env(SRAM_HALO)
  }
  return $::env(ENGINE_HALO)
}
proc block_diode_reach {inst} {
  return [expr {[block_diode_halo $inst] + 50}]
}

proc block_diode_near {iterm reach_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[[$iterm getInst] getBBox] ll] x y
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [[$other getInst] getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach_um * $dbu} {
      return 1
    }
  }
  return 0
}

proc block_diode_tied {net} {
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Where a new diode starts: at a gate's pin, or for a block pin just outside the halo on the block's edge
# nearest the pin, so that the rows cleared around it for legalization are the rows beside the pin
proc block_diode_place {iterm master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$inst getBBox] ll] x y
  }
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set gap [expr {round(([block_diode_halo $inst] + 1) * $dbu)}]
  set edges [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  return [list $x $y]
}

# $prefix names the new diodes, numbered from 1; $blocks is a glob of the block masters whose pins are served.
# With $anywhere 1 a diode anywhere on the pin's net counts, for a second pass after a repair: legalization
# leaves some diodes beyond the reach in full rows, and a pin that a new buffer cut from its diode is on a net
# with none
proc add_block_diodes {prefix {blocks *} {anywhere 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $blocks [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {![block_diode_tied $net]} {
          lappend pins $iterm
        }
      } elseif {[$iterm isOutputSignal] && ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} {
            lappend pins $load
          }
        }
      }
    }
  }
  foreach iterm $pins {
    if {[block_diode_near $iterm [expr {$anywhere ? 1e6 : [block_diode_reach [$iterm getInst]]}]]} {
      continue
    }
    lassign [block_diode_place $iterm $master] x y
    set diode [odb::dbInst_create $block $master ${prefix}[incr count]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
  }
  return $count
}

# After global routing and the flow's repair on its parasitics: diodes for every block pin that has none,
# legalized with every other cell free to move, and their nets routed again. Returns the number added
proc place_block_diodes {prefix} {
  global_route -start_incremental
  set added [add_block_diodes $prefix]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  return $added
}
