# Timing and abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the final design at the one corner of this session
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 911 "Write each timing view in a session of its own, not with corners '$corner'."
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    puts "views: no SPEF given, so the views rest on global-route estimates"
    estimate_parasitics -global_routing
}

# Write the Liberty model, and the LEF once
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name snowcap_mrf_$corner -cell_name snowcap_mrf $::env(VIEW_DIR)/snowcap_mrf_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/snowcap_mrf.lef
}
puts "views: wrote $::env(VIEW_DIR)/snowcap_mrf_$corner.lib"
