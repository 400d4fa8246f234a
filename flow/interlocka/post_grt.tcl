# diodes beside the SRAM pins, and beside any engine pin that the repair cut from its diode
source [file join [file dirname [info script]] .. common block_diodes.tcl]
puts "block pin diodes after global routing: [place_block_diodes block_diode_]"

# timing on global-route parasitics, for the record
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
