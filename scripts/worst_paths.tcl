# Worst paths by unit

source $::env(SCRIPTS_DIR)/util.tcl

# Check the inputs
foreach name {PATHS_ODB PATHS_SPEF PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 950 "Set $name for the path report."
    }
}
foreach name {PATHS_ODB PATHS_SPEF} {
    if {$name eq "PATHS_SPEF" && $::env($name) eq "placement"} {
        continue
    }
    if {![file exists $::env($name)]} {
        utl::error FLW 951 "$name names $::env($name), which does not exist."
    }
}
file delete -force $::env(PATHS_REPORT)
file mkdir [file dirname $::env(PATHS_REPORT)]
set check [expr {[info exists ::env(PATHS_CHECK)] ? $::env(PATHS_CHECK) : "setup"}]
if {$check ni {setup hold}} {
    utl::error FLW 952 "PATHS_CHECK is '$check'; it must be setup or hold."
}
set listed [expr {[info exists ::env(PATHS_LISTED)] ? $::env(PATHS_LISTED) : 10}]
set summarized [expr {[info exists ::env(PATHS_SUMMARIZED)] ? $::env(PATHS_SUMMARIZED) : 200}]
set sdc_file $::env(PROJECT_ROOT)/constraints/$::env(FUNC_SDC)
if {[info exists ::env(PATHS_SDC)] && $::env(PATHS_SDC) ne ""} {
    set sdc_file $::env(PATHS_SDC)
}

# Load one corner only, so that each slack belongs to exactly that corner
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 953 "Run the path report at one corner per session, not with corners '$::env(CORNERS)'."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

# Read the routed design and its parasitics, then the constraints
# The parasitics come first, because the constraints set the port budgets from the mean clock arrival when they are read.
puts "worst_paths: reading $::env(PATHS_ODB) at corner $corner"
read_db $::env(PATHS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
if {$::env(PATHS_SPEF) eq "placement"} {
    # Time a placed database on the placer's estimates, with ideal clocks before the tree
    set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
    estimate_parasitics -placement
    read_sdc $sdc_file
} else {
    puts "worst_paths: reading $::env(PATHS_SPEF)"
    read_spef $::env(PATHS_SPEF)
    read_sdc $sdc_file
}

# Name the unit of a path's start or end pin
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![regexp {^((g_[^./]+[./])?[^./]+)[./]} $name -> unit]} {
        return top
    }
    # Split a lane into its arithmetic units
    regexp {^(g_lane[^./]*[./]u_lane[./][^./]+)[./]} $name -> unit
    return $unit
}

# Find the worst path to each endpoint
puts "worst_paths: finding the $summarized worst $check paths"
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set paths {}
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $summarized -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend paths [list $slack [get_full_name $start] [get_full_name $end] [unit_of $start] [unit_of $end] \
        [get_property [get_property $path_end startpoint_clock] full_name] \
        [get_property [get_property $path_end endpoint_clock] full_name]]
}
if {![llength $paths]} {
    utl::error FLW 954 "No constrained $check path was found."
}
set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$summarized - 1}]]

# List the worst paths
set lines {}
lappend lines "Worst $check paths: [file tail $::env(PATHS_ODB)], [file tail $::env(PATHS_SPEF)], corner $corner, [file tail $sdc_file]"
lappend lines "Worst slack [format %.2f [lindex $paths 0 0]] ps, one path per endpoint."
lappend lines ""
lappend lines [format "%4s %9s  %-9s %-9s  %-30s %-30s  %s" rank "slack ps" launch capture "start unit" "end unit" "start point, then end point"]
set rank 0
foreach path [lrange $paths 0 [expr {$listed - 1}]] {
    lassign $path slack start end start_unit end_unit launch capture
    lappend lines [format "%4d %9.2f  %-9s %-9s  %-30s %-30s  %s" [incr rank] $slack $launch $capture $start_unit $end_unit $start]
    lappend lines [format "%100s%s" "" $end]
}

# Summarize the pairs of units
set pairs [dict create]
foreach path $paths {
    lassign $path slack start end start_unit end_unit
    set key [list $start_unit $end_unit]
    if {[dict exists $pairs $key]} {
        lassign [dict get $pairs $key] worst count
        dict set pairs $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set pairs $key [list $slack 1]
    }
}
lappend lines ""
lappend lines "Unit pairs among the [llength $paths] worst endpoints"
lappend lines [format "%-30s %-30s %6s %9s" "start unit" "end unit" paths "worst ps"]
foreach entry [lsort -real -index 2 [lmap {key value} $pairs {concat $key $value}]] {
    lassign $entry start_unit end_unit worst count
    lappend lines [format "%-30s %-30s %6d %9.2f" $start_unit $end_unit $count $worst]
}

# Write and print the report
set stream [open $::env(PATHS_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
puts "worst_paths: wrote $::env(PATHS_REPORT)"
