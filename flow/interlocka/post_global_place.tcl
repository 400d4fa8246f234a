# after global placement: free the sample domain, then stitch the scan chains by location
set hooks [file dirname [info script]]
source $hooks/sample_release.tcl
source $hooks/scan_stitch.tcl

# spares within 225 um of the logic, from 300 um less the 25 um bins and legalization
source $hooks/../common/spares.tcl
insert_spare_clusters 225
