# gated groups level with the free registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(CLOCK_GATES_TCL)

# spare flops onto leaf nets, a gated one where it lies close, since a gated leaf is idle for most of the workload
source [file dirname [info script]]/../common/spares.tcl
clock_spare_flops 8 150

lift_clock_gates [[ord::get_db_block] findNet clk] 8 0.05
global_connect
detailed_placement

# port budgets count from the built tree from here on, so the constraints are read again with the tree in place
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
