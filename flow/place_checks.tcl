# Checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl
set mode $::env(CHECK_MODE)
set failures {}

# Read the placed database and both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
puts "Checking [file tail $::env(RESULTS_DIR)/3_3_place_gp.odb] in mode $mode"

# Make every object query in the constraints report a pattern that matches nothing
# OpenSTA stops with "stoi" on an unknown bus name, so each pattern is tried alone and only the matching ones are kept.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options [lrange $args 0 end-1]
        set matching {}
        foreach pattern [lindex $args end] {
            if {[catch {unchecked_COMMAND {*}$options $pattern} found] || ![llength $found]} {
                uplevel #0 [list lappend failures "constraint: COMMAND $pattern matches nothing"]
            } else {
                lappend matching $pattern
            }
        }
        if {![llength $matching]} {
            return {}
        }
        return [unchecked_COMMAND {*}$options $matching]
    }]
}
set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : "$mode.sdc"}]
read_sdc $::env(PROJECT_ROOT)/constraints/$sdc
puts "Read constraints/$sdc"

# Timing checks of the mode
# The shift mode gives every path the 10 ns shift period, so in shift only the constraints themselves are checked here.
if {$mode eq "func"} {
    estimate_parasitics -placement
    check_setup -verbose
    foreach issue [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        lappend failures "timing: [lindex $issue 0]"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -group_path_count 3 -format end
}

# Supply connections
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
# Cells are not on their rows until detailed placement, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply: $net fails check_power_grid ($message)"
    } else {
        puts "Power grid of $net is connected"
    }
}

# Macro legality
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend failures "macro: $name is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "Macros checked: [llength $macros]"

# Verdict, with the first 50 failures
foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Placement checks in $mode: [llength $failures] failures"
    exit 1
}
puts "Placement checks in $mode: pass"
