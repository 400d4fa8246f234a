# A diode beside every input of the engine's SRAMs (flow/common/block_diodes.tcl), after global routing and the
# flow's repair on its parasitics. check_antennas does not see the metal and gates inside the macros, and an
# SRAM input's own wire there takes up to 41% of the rule's ratio: engine-route-14 had an input of
# u_coef.u_ff_sram at 200.8 against 200 on Metal3 with the macro's metal counted and its diode counted only
# from the metal that joins it (scripts/antenna_check.py), where check_antennas had passed it.
source [file join [file dirname [info script]] .. common block_diodes.tcl]
puts "SRAM pin diodes: [place_block_diodes block_diode_]"
