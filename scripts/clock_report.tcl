# Clock insertion delay and skew

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
foreach name {CLOCK_ODB CLOCK_SPEF CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 940 "Set $name for the clock report."
    }
}
# CLOCK_SPEF = placement estimates the wires from the placement, for a database of the tree stage
set estimate [expr {$::env(CLOCK_SPEF) eq "placement"}]
foreach name [expr {$estimate ? {CLOCK_ODB} : {CLOCK_ODB CLOCK_SPEF}}] {
    if {![file exists $::env($name)]} {
        utl::error FLW 941 "$name names $::env($name), which does not exist."
    }
}
set pins_file [file rootname $::env(CLOCK_REPORT)]_pins.txt
file delete -force $::env(CLOCK_REPORT) $pins_file
file mkdir [file dirname $::env(CLOCK_REPORT)]
set sdc_file $::env(PROJECT_ROOT)/constraints/$::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set sdc_file $::env(CLOCK_SDC)
}

# Load one corner only. The arrival properties take the extreme over every loaded corner, and the fast corner's
# arrivals come out lower when the slow corner is loaded with it.
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 942 "Run the clock report at one corner per session, not with corners '$::env(CORNERS)'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# Read the routed design, its parasitics and the constraints
puts "clock_report: reading $::env(CLOCK_ODB) at corner $corner"
read_db $::env(CLOCK_ODB)
source $::env(LAYER_PARASITICS_FILE)
if {!$estimate} {
    puts "clock_report: reading $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_file
if {$estimate} {
    puts "clock_report: estimating the wires from the placement"
    estimate_parasitics -placement
}

# Return a pin's arrival in ps, or "" where the pin has none
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Collect the SRAM clock pins
set sram_pins [dict create]
foreach sram [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set pin [get_pins -quiet [get_full_name $sram]/clk]
    if {[llength $pin] != 1} {
        utl::error FLW 943 "SRAM [get_full_name $sram] has no clk pin."
    }
    dict set sram_pins [get_full_name $pin] [get_full_name $sram]
}

# Time every register and SRAM clock pin of each clock
puts "clock_report: timing the clock pins"
set sinks [dict create]
set clock_names {}
foreach clock [all_clocks] {
    set clock_name [get_property $clock full_name]
    lappend clock_names $clock_name
    if {[llength [all_registers -clock_pins -fall_clock $clock]]} {
        utl::error FLW 944 "Clock $clock_name has falling-edge registers, which this report does not time."
    }
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set pin_name [get_full_name $pin]
        set kind [expr {[dict exists $sram_pins $pin_name] ? "sram" : "register"}]
        dict set sinks $pin_name [dict create clock $clock_name kind $kind gate "" \
            late [arrival $pin max] early [arrival $pin min] slew [get_property $pin slew_max]]
    }
}
if {[dict size $sinks] == 0} {
    utl::error FLW 945 "No register or SRAM clock pin is clocked."
}
foreach pin_name [dict keys $sram_pins] {
    if {![dict exists $sinks $pin_name]} {
        utl::error FLW 946 "SRAM clock pin $pin_name has no clock."
    }
}

# Find the sinks of each clock gate through the buffers and inverters below it
proc tree_loads {driver} {
    set loads {}
    # The tree builder's dummy loads (clkload) leave their outputs unconnected
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
        return $loads
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend loads {*}[tree_loads $output]
            }
        } else {
            lappend loads [get_full_name $load]
        }
    }
    return $loads
}
set gates {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set net_name [get_full_name [get_nets -of_objects $output]]
    set count 0
    foreach load [tree_loads $output] {
        if {[dict exists $sinks $load]} {
            dict set sinks $load gate $net_name
            incr count
        }
    }
    set clock_name [lindex [lmap clock [get_property $output clocks] {get_property $clock full_name}] 0]
    lappend gates [list $net_name $clock_name $count [arrival $output max]]
}

# Check that every sink and every clock has arrivals
set missing 0
set timed [dict create]
dict for {pin_name sink} $sinks {
    if {[dict get $sink late] eq "" || [dict get $sink early] eq ""} {
        puts "clock_report: $pin_name of [dict get $sink clock] has no arrival"
        incr missing
    } elseif {[dict get $sink kind] eq "register"} {
        dict incr timed [dict get $sink clock]
    }
}
if {$missing} {
    utl::error FLW 947 "$missing clock pins have no arrival."
}
foreach clock_name $clock_names {
    if {![dict exists $timed $clock_name]} {
        utl::error FLW 948 "Clock $clock_name has no register with an arrival."
    }
}
foreach entry $gates {
    lassign $entry net_name clock_name count gate_late
    if {$count == 0 || $gate_late eq ""} {
        utl::error FLW 949 "Clock gate net $net_name drives no timed register or SRAM."
    }
}
puts "clock_report: [dict size $sinks] clock pins, [llength $gates] clock gates"

# Write one line per clock pin next to the report
set stream [open $pins_file w]
puts $stream [format "%-9s %-8s %8s %8s %7s  %-40s %s" clock kind "late ps" "early ps" "slew ps" "gate net" pin]
dict for {pin_name sink} $sinks {
    dict with sink {
        puts $stream [format "%-9s %-8s %8.1f %8.1f %7.1f  %-40s %s" $clock $kind $late $early $slew \
            [expr {$gate eq "" ? "-" : $gate}] $pin_name]
    }
}
close $stream

# Summarize the registers of each clock
proc spread {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}
set lines {}
lappend lines "Clock report: [file tail $::env(CLOCK_ODB)], [file tail $::env(CLOCK_SPEF)], corner $corner, [file tail $sdc_file]"
lappend lines "Arrivals are latencies from the clock port with propagated clocks and the SDC derates: late for the"
lappend lines "launch of a setup path, early for the capture of a hold path."
lappend lines ""
lappend lines "Registers"
lappend lines [format "%-9s %6s  %8s %8s %8s %8s  %8s %8s %8s %8s" clock sinks "late min" mean max skew "early min" mean max skew]
set late_mean [dict create]
foreach clock_name $clock_names {
    set late {}
    set early {}
    dict for {pin_name sink} $sinks {
        if {[dict get $sink clock] eq $clock_name && [dict get $sink kind] eq "register"} {
            lappend late [dict get $sink late]
            lappend early [dict get $sink early]
        }
    }
    set late_figures [spread $late]
    dict set late_mean $clock_name [lindex $late_figures 1]
    lappend lines [format "%-9s %6d  %8.1f %8.1f %8.1f %8.1f  %8.1f %8.1f %8.1f %8.1f" $clock_name [llength $late] \
        {*}$late_figures {*}[spread $early]]
}

# List each SRAM against the register mean of its clock
lappend lines ""
lappend lines "SRAMs"
lappend lines [format "%-9s %8s %8s %10s %7s  %s" clock "late ps" "early ps" "offset ps" "slew ps" instance]
foreach pin_name [lsort [dict keys $sram_pins]] {
    dict with sinks $pin_name {
        lappend lines [format "%-9s %8.1f %8.1f %+10.1f %7.1f  %s" $clock $late $early \
            [expr {$late - [dict get $late_mean $clock]}] $slew [dict get $sram_pins $pin_name]]
    }
}
lappend lines "The offset is the SRAM's late arrival less the mean late arrival of the registers of its clock."

# Give the mean arrival below each clock gate, and of the ungated registers
lappend lines ""
lappend lines "Clock gates"
lappend lines [format "%-9s %6s %9s %9s %10s  %s" clock sinks "gate ps" "mean ps" "offset ps" "gate output net"]
proc mean_late {sinks clock_name gate} {
    set total 0.0
    set count 0
    dict for {pin_name sink} $sinks {
        if {[dict get $sink clock] eq $clock_name && [dict get $sink gate] eq $gate} {
            set total [expr {$total + [dict get $sink late]}]
            incr count
        }
    }
    return [list $count [expr {$count ? $total / $count : 0.0}]]
}

# Balance each gated branch against the ungated registers of its clock, SRAMs left out
proc register_mean {sinks clock_name gate} {
    set total 0.0
    set count 0
    dict for {pin_name sink} $sinks {
        if {[dict get $sink clock] eq $clock_name && [dict get $sink gate] eq $gate && [dict get $sink kind] eq "register"} {
            set total [expr {$total + [dict get $sink late]}]
            incr count
        }
    }
    return [list $count [expr {$count ? $total / $count : 0.0}]]
}
set ungated [dict create]
foreach clock_name $clock_names {
    dict set ungated $clock_name [register_mean $sinks $clock_name ""]
}
set worst [dict create]
set worst_gates [dict create]
foreach entry [lsort -index 0 $gates] {
    lassign $entry net_name clock_name count gate_late
    lassign [mean_late $sinks $clock_name $net_name] count mean
    lassign [dict get $ungated $clock_name] ungated_count ungated_mean
    lassign [register_mean $sinks $clock_name $net_name] branch_count branch_mean
    if {$ungated_count == 0} {
        utl::error FLW 950 "Clock $clock_name has gated registers but no ungated register to balance them against."
    }
    set offset -
    if {$branch_count} {
        set offset [format %+.1f [expr {$branch_mean - $ungated_mean}]]
        if {![dict exists $worst $clock_name] || abs($offset) > abs([lindex [dict get $worst $clock_name] 0])} {
            dict set worst $clock_name [list $offset $net_name]
        }
        dict incr worst_gates $clock_name
    }
    lappend lines [format "%-9s %6d %9.1f %9.1f %10s  %s" $clock_name $count $gate_late $mean $offset $net_name]
}
foreach clock_name $clock_names {
    lassign [mean_late $sinks $clock_name ""] count mean
    if {$count} {
        lappend lines [format "%-9s %6d %9s %9.1f %10s  %s" $clock_name $count - $mean - "(ungated)"]
    }
}
lappend lines "Gate is the late arrival at the gate's output, mean that of the registers and SRAMs below it."
lappend lines "Offset is the late mean of the gate's registers less that of the ungated registers of its clock."

# Give the worst branch offset of each clock
lappend lines ""
lappend lines "Branch balance"
lappend lines [format "%-9s %6s %9s %10s %10s  %s" clock gates ungated "mean ps" "worst ps" "gate output net"]
foreach clock_name $clock_names {
    if {[dict exists $worst $clock_name]} {
        lassign [dict get $ungated $clock_name] ungated_count ungated_mean
        lassign [dict get $worst $clock_name] offset net_name
        lappend lines [format "%-9s %6d %9d %10.1f %10s  %s" $clock_name [dict get $worst_gates $clock_name] \
            $ungated_count $ungated_mean $offset $net_name]
    }
}
lappend lines "Mean is that of the ungated registers, worst the gate offset of largest magnitude."

# Find the worst slew at a register or SRAM clock pin
lappend lines ""
lappend lines "Clock pin slew"
lappend lines [format "%-9s %8s  %s" clock "worst ps" pin]
foreach clock_name $clock_names {
    set worst_slew -1
    set worst_pin ""
    dict for {pin_name sink} $sinks {
        if {[dict get $sink clock] eq $clock_name && [dict get $sink slew] > $worst_slew} {
            set worst_slew [dict get $sink slew]
            set worst_pin $pin_name
        }
    }
    lappend lines [format "%-9s %8.1f  %s" $clock_name $worst_slew $worst_pin]
}

# Write and print the report
set stream [open $::env(CLOCK_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "clock_report: wrote $::env(CLOCK_REPORT) and $pins_file"
