# a session of its own, since extract_parasitics leaves wires that the detailed router then refuses (DRT-1010).
# EXTRACT_DB names the routed database: 5_route for the route ECO's first round, 5_5_route_eco for its second.
# Each copy is written as <database>[_<copy>].spef
source $::env(SCRIPTS_DIR)/load.tcl
set db [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "5_route"}]
load_design $db.odb $db.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$db.spef

# Sign-off takes the rules' capacitance times 1.12 at the slow corner and 0.88 at the fast one. Repaired on
# nominal wires, the top kept +0.009 ns of hold at fast on an SRAM input in sign-off (top-route-9), so the
# route ECO times each corner on its own copy, as the engine's hold ECO does
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/${db}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/${db}_fast.spef

# A copy 30% heavier for the route ECO's list of weak drivers, since the ECO's own reroute lengthens some
# nets (top-route-6 ended with 7 slew and 8 capacitance misses that the ECO had not listed at 15%, and the
# first release 1.1 trial two sg13g2_buf_1 at 313 and 302 fF against 300). adjust_rc scales the extracted
# values, not the last copy.
adjust_rc -res_factor 1.3 -cc_factor 1.3 -gndc_factor 1.3
write_spef $::env(RESULTS_DIR)/${db}_margin.spef
