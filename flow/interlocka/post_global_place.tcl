# after global placement: free the sample domain, then stitch the scan chains by location
set hooks [file dirname [info script]]
source $hooks/sample_release.tcl
source $hooks/scan_stitch.tcl
