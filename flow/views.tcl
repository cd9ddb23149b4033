# Timing and abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/scripts/views_common.tcl
source $::env(PROJECT_ROOT)/flow/views_model.tcl

# Read the final layout at the one corner of this session
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    utl::error FLW 960 "Write each timing view in a session of its own, not with corners '$corner'."
}
if {![info exists ::env(VIEW_SPEF)] || ![file exists $::env(VIEW_SPEF)]} {
    utl::error FLW 961 "The timing views need the extracted parasitics of the layout (VIEW_SPEF)."
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(VIEW_SPEF)
if {[set unannotated [unannotated_drivers]]} {
    utl::error FLW 962 "[file tail $::env(VIEW_SPEF)] leaves $unannotated drivers of [file tail $::env(VIEW_ODB)]\
        without parasitics."
}

# Read the functional constraints without input drivers
# write_timing_model would count a port's driving cell into every arc, so func.sdc leaves it out for the views.
# scan_en is left free, so that the model carries its setup and hold as well. The functional mode holds it at 0 in
# the parent.
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

# Write the Liberty model
file mkdir $::env(VIEW_DIR)
set library snowcap_mrf_$corner
set raw [file join $::env(OBJECTS_DIR) views_$library.lib]
write_timing_model -library_name $library -cell_name snowcap_mrf $raw

# Characterize the ports on the layout itself
# The writer times launch and capture with one derate, gives each output one table that hold uses as well, and
# puts the clock insertion into arcs that set_max_delay -ignore_clock_latency then cannot remove. Its signal arcs
# are therefore replaced by tables of the block's own early and late timing.
suppress_message STA 1010
set clock_ports [get_ports $view_clocks]
set model_table [characterize_ports [all_inputs -no_clocks] [all_outputs] $clock_ports]
puts "views: characterized [dict size $model_table] ports at [llength $model_clock_slews] clock slews"

# Mark the SRAM estimates, give the macro its outline as area, and make the supplies pg pins
# The writer leaves the library comment empty, ends the area without a semicolon and writes VDD and VSS as inputs.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set note "SNOWCAP-MRF at the $corner corner, from [file tail $::env(VIEW_SPEF)] of [file tail $::env(VIEW_ODB)].\
    Paths through the fakeram SRAMs rest on their typical-only models, derated by 10%, so those figures are estimates."
set input [open $raw r]
set text [read $input]
close $input
set voltage ""
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set supply_pin {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}
set pg_pin "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }"
set edits [list \
    [list {comment\s*:\s*"";} "comment : \"$note\";"] \
    [list {area : [0-9.]+ *\n} [format "area : %.4f;\n" $area]] \
    [list {(nom_voltage\s*:\s*[0-9.]+;)} "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);"] \
    [list [format $supply_pin VDD] [format $pg_pin VDD VDD primary_power]] \
    [list [format $supply_pin VSS] [format $pg_pin VSS VSS primary_ground]]]
foreach edit $edits {
    lassign $edit pattern replacement
    if {[regsub $pattern $text $replacement text] != 1} {
        utl::error FLW 963 "The Liberty model has no unique match for '$pattern'."
    }
}
foreach side {max min} suffix {"" _early} {
    set path $::env(VIEW_DIR)/$library$suffix.lib
    set side_text [replace_port_groups $text $model_table $side]
    set use [expr {$side eq "max" ? "Late arcs, for max analysis" : "Early arcs, for min analysis"}]
    regsub {comment : "} $side_text "comment : \"$use. " side_text
    if {$suffix ne "" && [regsub "library \\($library\\)" $side_text "library ($library$suffix)" side_text] != 1} {
        utl::error FLW 979 "The Liberty model has no library name to change."
    }
    set output [open $path w]
    puts -nonewline $output $side_text
    close $output
    puts "views: wrote $path"
}

# Write the abstract once
# Every M9 shape of the block is a supply pin, so M9 gets no obstruction and the parent grid can meet the pins there.
if {$corner eq "slow"} {
    set lef_raw [file join $::env(OBJECTS_DIR) views_snowcap_mrf.lef]
    set lef_path $::env(VIEW_DIR)/snowcap_mrf.lef
    write_abstract_lef -bloat_occupied_layers $lef_raw
    set input [open $lef_raw r]
    set text [read $input]
    close $input
    set obstruction {(\n  OBS\n(?:    LAYER [^\n]*\n     RECT [^\n]*\n)*?)    LAYER M9 ;\n     RECT [^\n]*\n}
    if {[regsub $obstruction $text {\1} text] != 1} {
        utl::error FLW 964 "The abstract has no M9 obstruction to remove."
    }
    set output [open $lef_path w]
    puts -nonewline $output $text
    close $output
    puts "views: wrote $lef_path"
}
