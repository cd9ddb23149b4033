# After global placement

# Stitch the scan chains, then bring the SLVT share under the limit
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] vt_recover.tcl]
