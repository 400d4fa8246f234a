# after global placement: free the sample domain, then stitch the scan chains by location
set hooks [file dirname [info script]]
source $hooks/sample_release.tcl
source $hooks/scan_stitch.tcl

# Spares within 225 um of the logic, from 300 um less the 25 um bins and legalization. A cluster takes 36%
# of a bin, so it goes only to bins under 40% utilization. Clusters in the full channels between the packet
# buffer SRAMs left no room for the repair at global route (DPL-0036 in the first base run).
source $hooks/../common/spares.tcl
insert_spare_clusters 225 "" 0.4
