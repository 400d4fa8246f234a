# Release 1.2 ECO on the base's routed top: the training registers reset to 128 symbols (ECO 1) and every
# clock gate's SCE moves onto scan_en (ECO 2), by spares and connections only
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_base.odb 6_eco_base.sdc
set block [ord::get_db_block]
source $::env(ECO_TCL)

global_route -start_incremental

# ECO 1: 32 has bit 5 set and 128 bit 7, so those two bits of each register change their reset value
set flipped 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_cfg_regs\.(rec_)?train_(head|tail)\[(5|7)\]\$} $name]} {
    eco_flip_polarity [$inst getName]
    incr flipped
  }
}
if {$flipped != 8} {
  error "eco: found $flipped of the 8 training register bits"
}

# ECO 2. A gate SCE pin whose scan_en net broke the antenna rule in an earlier run of this stage avoids it.
set avoid_file $::env(RESULTS_DIR)/eco_avoid.txt
if {[file exists $avoid_file]} {
  set handle [open $avoid_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict lappend ::eco_avoid [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle
  puts "eco: gates and the scan_en nets that they avoid: $::eco_avoid"
}
set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
eco_gate_test_enables $scan_en $test_mode

# The touched nets keep their wiring, and the router mends only the opens and shorts at the moved pins.
# Rerouted whole, the test_mode nets that lost their gates ran along Metal3 and broke the antenna rule at SRAM
# enable pins (257 against 200 at u_pkt_buffer.u_sram_2 A_REN in the first trials on top-route-12), which
# jumpers did not mend, and a diode is a base-layer cell.
eco_route Metal5 $::env(REPORTS_DIR) 1
puts "eco: spares used [join $::eco_spares_used]"

# a run whose routing broke the antenna rule on a net that took a gate's SCE writes no result, and the stage
# runs again, up to its last try, whose result stands for sign-off to judge
if {[eco_antenna_avoid $::env(REPORTS_DIR) $avoid_file] > 0 && $::env(ECO_TRY) < $::env(ECO_TRIES)} {
  puts "eco: try $::env(ECO_TRY) of $::env(ECO_TRIES) ends without a result"
  exit 0
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
