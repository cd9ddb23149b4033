# Power groups at the workload

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "Set $name for the power report."
    }
}
foreach name {POWER_ODB POWER_SPEF POWER_ACTIVITY} {
    if {![file exists $::env($name)]} {
        utl::error FLW 981 "$name names $::env($name), which does not exist."
    }
}
if {$::env(CORNERS) ne "typical"} {
    utl::error FLW 982 "Run the power report at the typical corner alone, not with corners '$::env(CORNERS)'."
}
file delete -force $::env(POWER_REPORT)
file mkdir [file dirname $::env(POWER_REPORT)]
set sdc_file $::env(PROJECT_ROOT)/constraints/$::env(FUNC_SDC)

# Read the typical libraries, the routed design, its parasitics and the constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "power_groups: reading $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
puts "power_groups: reading $::env(POWER_SPEF)"
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# Set the activity of every pin from the workload run. The activity file keeps its table in the namespace ::so, which
# must exist before it is read.
puts "power_groups: reading $::env(POWER_ACTIVITY)"
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# Check that the workload sets the activity of the pins
set pins 0
set unset 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
            continue
        }
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr unset
        }
    }
}
set annotated [expr {$pins ? 100.0 * ($pins - $unset) / $pins : 0.0}]
puts [format "power_groups: %d of %d pins (%.2f%%) have the workload's activity" [expr {$pins - $unset}] $pins \
    $annotated]
if {$annotated < 95.0} {
    utl::error FLW 983 "The workload sets the activity of only $annotated% of the pins, so the power would be a guess."
}

# Report power by group
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set groups [dict create]
foreach line [split $text "\n"] {
    set pattern {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)%}
    if {[regexp $pattern $line -> group internal switching leakage total share]} {
        dict set groups $group [list $internal $switching $leakage $total $share]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        utl::error FLW 984 "report_power gave no $group line."
    }
}

# Split the clock group into clock buffers, clock gates and dummy loads. The clock network runs from each clock port
# through buffers, inverters and clock gates to the clock pins of registers and SRAMs.
proc clock_network {} {
    set cells [dict create]
    set nets {}
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [get_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]]
        }
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set inst [get_cells -of_objects $pin]
                set ref [get_property $inst ref_name]
                set pin_name [get_property $pin lib_pin_name]
                if {![regexp {^(BUF|INV|CKINV|ICG)} $ref]} {
                    if {$pin_name ni {CLK clk}} {
                        utl::error FLW 986 "Clock net [get_full_name $net] reaches [get_full_name $pin] of a $ref."
                    }
                    continue
                }
                if {[string match ICG* $ref] && $pin_name ne "CLK"} {
                    utl::error FLW 987 "Clock net [get_full_name $net] reaches [get_full_name $pin],\
                        not the clock pin of the gate."
                }
                if {[dict exists $cells [get_full_name $inst]]} {
                    continue
                }
                dict set cells [get_full_name $inst] [list $inst $ref]
                foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {$output_net ne "" && $output_net ne "NULL"} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
    }
    return $cells
}
set split [dict create]
set counts [dict create]
dict for {name entry} [clock_network] {
    lassign $entry inst ref
    set kind [expr {[string match ICG* $ref] ? "clock gates" : "clock buffers"}]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    # The tree builder's dummy loads (clkload) leave their outputs unconnected
    set net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    if {$net eq "" || $net eq "NULL"} {
        set kind "dummy loads"
    }
    dict incr counts $kind
    if {![dict exists $split $kind]} {
        dict set split $kind {0.0 0.0 0.0 0.0}
    }
    dict set split $kind [lmap sum [dict get $split $kind] value $power {expr {$sum + $value}}]
}
set clock_total [lindex [dict get $groups Clock] 3]
set split_total 0.0
foreach kind {"clock gates" "clock buffers" "dummy loads"} {
    if {[dict exists $split $kind]} {
        set split_total [expr {$split_total + [lindex [dict get $split $kind] 3]}]
    }
}
if {abs($split_total - $clock_total) > 1e-6 * max(abs($clock_total), 1e-3)} {
    utl::error FLW 985 [format "The clock gates, buffers and dummy loads found add up to %.6f mW,\
        and the clock group to %.6f mW." [expr {$split_total * 1e3}] [expr {$clock_total * 1e3}]]
}

# Add the specification's SRAM power for IR analysis, which sign-off counts on top of the SRAM models' own
set limits_file $::env(PROJECT_ROOT)/signoff/$::env(POWER_LIMITS)
set stream [open $limits_file]
set macro_mw [dict create]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $stream
set srams [dict create]
foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set master [get_property $inst ref_name]
    if {![dict exists $macro_mw $master]} {
        utl::error FLW 988 "$limits_file gives no macro_mw for $master."
    }
    dict incr srams $master
}
set sram_mw 0.0
set sram_terms {}
dict for {master count} $srams {
    set sram_mw [expr {$sram_mw + $count * [dict get $macro_mw $master]}]
    lappend sram_terms [format "%d x %.1f mW (%s)" $count [dict get $macro_mw $master] $master]
}

# Write the report in mW
proc mw {value} {
    return [format %9.3f [expr {$value * 1e3}]]
}
set lines {}
lappend lines "Power groups: [file tail $::env(POWER_ODB)], [file tail $::env(POWER_SPEF)], corner typical,\
    [file tail $sdc_file]"
lappend lines "Activity from [file tail $::env(POWER_ACTIVITY)], set on [format %.2f $annotated]% of $pins pins."
lappend lines "Estimate: the SRAMs have only typical views, and their power is only what their Liberty models state."
lappend lines ""
lappend lines [format "%-14s %9s %9s %9s %9s %7s" group "internal" switching leakage "total mW" share]
foreach group {Sequential Combinational Clock Macro Pad Total} {
    lassign [dict get $groups $group] internal switching leakage total share
    lappend lines [format "%-14s %s %s %s %s %6s%%" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total] \
        $share]
}
lappend lines [format "The specification's SRAM power for IR analysis, %s, adds %.2f mW, for %.2f mW in all." \
    [join $sram_terms " and "] $sram_mw [expr {[lindex [dict get $groups Total] 3] * 1e3 + $sram_mw}]]
lappend lines ""
lappend lines "Clock group"
lappend lines [format "%-14s %6s %9s %9s %9s %9s" cells count "internal" switching leakage "total mW"]
foreach kind {"clock buffers" "clock gates" "dummy loads"} {
    if {[dict exists $split $kind]} {
        set figures [lmap value [dict get $split $kind] {mw $value}]
        lappend lines [format "%-14s %6d %s" $kind [dict get $counts $kind] [join $figures]]
    }
}
lappend lines "Buffers and inverters of the tree, clock gates, and the tree's dummy loads, which drive no net."
lappend lines "The switching power of a clock net is its driver's. The register clock pins are in the sequential group."
set stream [open $::env(POWER_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts $text
puts [join $lines "\n"]
puts "power_groups: wrote $::env(POWER_REPORT)"
