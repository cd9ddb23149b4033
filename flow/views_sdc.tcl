# Mode constraints of the hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/scripts/views_common.tcl

# Read the final layout at the one corner of this session
set corner $::env(CORNERS)
set mode $::env(VIEW_MODE)
if {[llength $corner] != 1} {
    utl::error FLW 965 "Write each mode's constraints in a session of one corner, not with corners '$corner'."
}
if {$mode ni {func shift}} {
    utl::error FLW 966 "VIEW_MODE must be func or shift, not '$mode'."
}
if {![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)]} {
    utl::error FLW 967 "The mode constraints need the extracted parasitics of the layout (VIEW_SPEF)."
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEW_SPEF)
if {[set unannotated [unannotated_drivers]]} {
    utl::error FLW 962 "[file tail $::env(VIEW_SPEF)] leaves $unannotated drivers of [file tail $::env(VIEW_ODB)]\
        without parasitics."
}

# Read the block's own constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/[expr {$mode eq "func" ? $::env(FUNC_SDC) : "$mode.sdc"}]

# Write them as the timer holds them
set raw [file join $::env(OBJECTS_DIR) views_${mode}_${corner}.sdc]
write_sdc -no_timestamp -digits 4 $raw

# Update the arrivals, which the port delays left stale
report_worst_slack -max

# Give every port delay the clock arrival at its reference register
# OpenSTA takes the late arrival at the reference pin for -max and the early one for -min, at inputs and outputs alike,
# with no pessimism removal between the two. An input adds it to the budget, and an output subtracts it, so the
# numbers count from the ideal edge at the clock port and need no pin inside the block.
file mkdir $::env(VIEW_DIR)/check
set sdc_path $::env(VIEW_DIR)/snowcap_mrf_${mode}_${corner}.sdc
set budget_path $::env(VIEW_DIR)/check/budgets_${mode}_${corner}.tsv
set input [open $raw r]
set output [open $sdc_path w]
set budgets [open $budget_path w]
puts $output "# SNOWCAP-MRF $mode mode at the $corner corner"
puts $output "# Every port delay is the budget of the block's own constraints plus the clock arrival at the reference"
puts $output "# register of this layout at this corner, so it counts from the edge at the clock port."
puts $budgets "port\tdirection\tside\tbudget_ps\treference_ps\tdelay_ps\treference_pin"
set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] }
append pattern {(\[get_ports \{([^\}]+)\}\])$}
set resolved 0
while {[gets $input line] >= 0} {
    if {[string first "-reference_pin" $line] < 0} {
        puts $output $line
        continue
    }
    if {![regexp $pattern $line -> command budget options reference ports port]} {
        utl::error FLW 968 "Cannot resolve the reference pin of: $line"
    }
    set edge [expr {[regexp { -clock_fall( |$)} " $options"] ? "fall" : "rise"}]
    set sides {}
    foreach side {max min} {
        if {[regexp " -${side}( |\$)" " $options"]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    regsub -all { -(min|max)(?= |$)} " $options" "" kept
    foreach side $sides {
        set vertex [lindex [[get_pins $reference] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || $path eq ""} {
            utl::error FLW 969 "Reference pin $reference has no clock arrival."
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$command eq "set_input_delay"} {
            set delay [expr {$budget + $arrival}]
            set direction in
        } else {
            set delay [expr {$budget - $arrival}]
            set direction out
        }
        puts $output [format "%s %.4f%s -%s %s" $command $delay $kept $side $ports]
        puts $budgets [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" $port $direction $side $budget $arrival $delay $reference]
    }
    incr resolved
}
close $input
close $output
close $budgets
puts "views: resolved $resolved port delays into $sdc_path"

# Record the port timing under the block's own constraints
write_port_timing $::env(VIEW_DIR)/check/ports_${mode}_${corner}_block.tsv
puts "views: wrote $::env(VIEW_DIR)/check/ports_${mode}_${corner}_block.tsv"
