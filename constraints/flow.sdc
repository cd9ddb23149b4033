# Place-and-route constraints

source [file join [file dirname [info script]] func.sdc]

# Leave scan_en free, so that the flow repairs hold on the shift paths and on scan_en's own paths as well. Sign-off holds
# scan_en at 0 in the functional mode (func.sdc) and times its switching in the shift mode (shift.sdc).
unset_case_analysis [get_ports scan_en]

# scan_en is static in the functional mode and switches only with the 10 ns shift clock, where its budget is the period
# less the 4 ns input delay. Its setup is bounded here by 6 ns from the clock edge, which leaves its paths less than
# that budget, in place of the 889 ps functional period. Its hold is repaired as timed.
set_max_delay 6000 -from [get_ports scan_en]
