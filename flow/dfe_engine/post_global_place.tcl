set hooks [file dirname [info script]]
source $hooks/port_drive.tcl

# spares within 112 um of the logic, from 150 um less the 25 um bins and legalization. The spare flops go on
# the clock port's net with the free-running registers, and the tree balances them
source $hooks/../common/spares.tcl
insert_spare_clusters 112 [[[ord::get_db_block] findBTerm clk] getNet]
