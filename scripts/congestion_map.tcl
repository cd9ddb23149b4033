# Global-routing congestion map

# Check the inputs
foreach name {MAP_ODB MAP_REPORT MAP_PICTURE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 970 "Set $name for the congestion map."
    }
}
if {![file exists $::env(MAP_ODB)]} {
    utl::error FLW 971 "MAP_ODB names $::env(MAP_ODB), which does not exist."
}
file delete -force $::env(MAP_REPORT) $::env(MAP_PICTURE)
file mkdir [file dirname $::env(MAP_REPORT)] [file dirname $::env(MAP_PICTURE)]

# Route the database again with the flow's layers and adjustments, and keep every overflowing edge in the report
puts "congestion_map: reading $::env(MAP_ODB)"
read_db $::env(MAP_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $::env(MAP_REPORT) -verbose
if {![file exists $::env(MAP_REPORT)]} {
    set stream [open $::env(MAP_REPORT) w]
    puts $stream "No global-routing edge overflows in $::env(MAP_ODB)."
    close $stream
}

# Draw the routing congestion over the macros and cells
proc draw_map {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
    save_image -resolution [expr {$height / 900.0}] $::env(MAP_PICTURE)
}
gui::show "draw_map" false
if {![file exists $::env(MAP_PICTURE)]} {
    utl::error FLW 972 "The congestion picture $::env(MAP_PICTURE) was not written."
}
puts "congestion_map: wrote $::env(MAP_REPORT) and $::env(MAP_PICTURE)"
