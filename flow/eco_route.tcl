# Routing of the ECO's changed nets

source $::env(SCRIPTS_DIR)/util.tcl
file mkdir $::env(REPORTS_DIR)

# Read the scratch design, whose routed nets are held as special nets
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
set block [ord::get_db_block]

# Give the nets without a wire their guides
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route the nets that have no wire
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set violations [drt::detailed_route_num_drvs]
puts "ECO: router ends with $violations violations"

# Name the held nets in the violations, for the next round to route again
if {$violations} {
    set stream [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set report [read $stream]
    close $stream
    set held {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL" && $name ni $held} {
            lappend held $name
        }
    }
    set stream [open $::env(ECO_RELEASE_FILE) a]
    foreach name $held {
        puts $stream $name
    }
    close $stream
    utl::error FLW 935 "The ECO's route ends with $violations violations on held nets [join $held {, }], see eco_route_drc.rpt."
}
write_db $::env(ECO_ROUTED_ODB)
write_def $::env(ECO_ROUTED_DEF)
