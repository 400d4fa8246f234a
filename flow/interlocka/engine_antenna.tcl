# The hardened blocks' views carry no antenna values for the metal and gates inside them, so check_antennas
# cannot see nets that cross their edges. Every block input and every gate that a block output drives gets its
# own diode beside the pin (flow/common/block_diodes.tcl): the engines' here, and the SRAMs' after global
# routing and its repair (post_grt.tcl).
set ::block [ord::get_db_block]
set block $::block
source [file join [file dirname [info script]] .. common block_diodes.tcl]
puts "engine pin diodes: [add_block_diodes engine_diode_ dfe_engine]"

proc add_diode {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[[$iterm getInst] getBBox] ll] x y
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_antennanp] trunk_diode_[incr ::trunk_diodes]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
}

# The trunk's wires run up to 2 mm into a few loads, such as the engines' clock gates. The route ECO
# never reroutes a trunk net, so each load on one gets its diode here, before routing
set ::trunk_diodes 0
foreach net [$block getNets] {
  if {![string match clk_trunk_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    }
  }
}
puts "trunk load diodes: $::trunk_diodes"

# slew and capacitance on placement estimates, with the diodes in place; the flow repairs again on
# global-route parasitics
estimate_parasitics -placement
repair_design_helper

global_connect
detailed_placement
check_placement -verbose

# port terminals
# place_io_terminals gives each signal port a pin on its pad and another on its bond pad, and the detailed
# router takes one pin a port (DRT-0302), so only the bond pad's is kept
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set largest ""
  set largest_area 0
  foreach pin [$port getBPins] {
    set box [$pin getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {$area > $largest_area} {
      set largest $pin
      set largest_area $area
    }
  }
  foreach pin [$port getBPins] {
    if {$pin ne $largest} {
      odb::dbBPin_destroy $pin
    }
  }
}

