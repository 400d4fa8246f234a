set hooks [file dirname [info script]]
source $hooks/port_drive.tcl

# Spares within 112 um of the logic, from 150 um less the 25 um bins and legalization. With the spare flops
# on the clock port's net, the tree built branches for them and the engine drew 0.47 mW more on the workload
# (14.45 mW against 13.98), so they wait on a tie and join a leaf once the tree is built (post_cts.tcl).
source $hooks/../common/spares.tcl
insert_spare_clusters 112
