# Place-and-route constraints of the 1.25 GHz grade

source [file join [file dirname [info script]] func_fast.sdc]

# Leave scan_en free, so that the flow repairs hold on the shift paths as well. Sign-off times each mode with scan_en
# held by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en is static in the functional mode and switches only with the 10 ns shift clock, where shift.sdc times its
# setup. Its hold is still repaired here.
set_false_path -setup -from [get_ports scan_en]
