# After the floorplan

# Swap the flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Read the place-and-route constraints, which leave scan_en free, so that every later stage starts from them: placement
# then buffers scan_en's fanout, and the repairs after the tree see the shift paths. The SDC that this step writes
# carries them on.
source $::env(PROJECT_SDC)
