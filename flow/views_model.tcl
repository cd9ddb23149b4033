# Port timing of the Liberty model

# Table indices, in ps and fF
set model_clock_slews {10 30 60 90 120}
set model_data_slews {5 10 20 40 80 160}
# The loads include the 10 fF of the block's own constraints.
set model_loads {1.25 2.5 5 10 20 40 80}

# Margin on every arc, in ps
# A parent drives the clock pin into a lumped load with a ramp, where the layout has an RC line from the pin to its
# first clock buffers, and a Liberty pin carries neither. With the driver of the block's constraints (BUFx2) the
# model without margin puts the clk_core pin about 2 ps late against the layout at SS and about 3 ps at FF, so every
# arc is moved 3.5 ps towards the safe side.
set model_margin 3.5

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin $port] vertices] 0]
}

# Clocks of an input's setup checks, and the edge separation of each
# The input gets a setup arc to the clock of its own delay and one to each clock that it reaches under
# set_max_delay, whose bound ignores the clock latency and uncertainty. Each group must see one separation.
proc input_relation {port} {
    set name [get_full_name $port]
    set launch {}
    set groups [dict create]
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set clock [get_name [$end target_clk]]
        set separation [expr {[$end data_required_time] + [$end margin]}]
        if {![$end is_path_delay]} {
            set separation [expr {$separation - [$end target_clk_delay]}]
            lappend launch $clock
        }
        dict lappend groups $clock [sta::time_sta_ui $separation]
    }
    set launch [lsort -unique $launch]
    if {[llength $launch] != 1} {
        utl::error FLW 971 "Input $name has setup paths within the clocks '$launch', not within one."
    }
    set relation [list [lindex $launch 0]]
    dict for {clock separations} $groups {
        set first [lindex $separations 0]
        foreach separation $separations {
            if {abs($separation - $first) > 0.01} {
                utl::error FLW 972 "The setup paths of $name to $clock see edge separations of $separations ps."
            }
        }
        lappend relation [list $clock $first]
    }
    return $relation
}

# Clock that launches every path to an output
proc output_clock {port} {
    set name [get_full_name $port]
    set clocks {}
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
            utl::error FLW 973 "Output $name has a path under set_max_delay, which an arc to its clock cannot carry."
        }
        lappend clocks [get_name [$end target_clk]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        utl::error FLW 974 "Output $name is launched by the clocks '$clocks', not by one."
    }
    return [lindex $clocks 0]
}

# Time every port over the table indices
# The checks are taken without clock uncertainty, which the parent adds in its own constraints, and each setup and
# hold constraint counts from the edge at the clock pin. The early and late values come from the early and late
# timing of the same layout, so the derates between launch and capture stay in the model.
proc characterize_ports {inputs outputs clocks} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    array unset ::model_values

    # Read the load of each input net, early and late
    # The early load is smaller, because the cell pins have capacitance ranges, and the driver in the parent must
    # see both to time the pin as the layout does.
    array unset ::model_caps
    set scene [sta::cmd_scene]
    foreach port [concat $inputs $clocks] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
            utl::error FLW 980 "Input [get_full_name $port] has no net."
        }
        set ::model_caps([get_full_name $port]) [lmap side {min max} {
            sta::capacitance_sta_ui [$net capacitance $scene $side] }]
    }
    set table [dict create]
    foreach port $inputs {
        dict set table [get_full_name $port] relation [input_relation $port]
        dict set table [get_full_name $port] kind input
    }
    foreach port $outputs {
        dict set table [get_full_name $port] relation [output_clock $port]
        dict set table [get_full_name $port] kind output
    }
    set data_count [llength $::model_data_slews]
    set load_count [llength $::model_loads]
    foreach clock_slew $::model_clock_slews {
        set_input_transition $clock_slew $clocks
        for {set index 0} {$index < max($data_count, $load_count)} {incr index} {
            if {$index < $data_count} {
                set_input_transition [lindex $::model_data_slews $index] $inputs
            }
            if {$index < $load_count} {
                set_load -pin_load [lindex $::model_loads $index] $outputs
            }

            # Update the timing, since the arrivals of a vertex are read as they stand
            sta::redirect_string_begin
            report_worst_slack -max
            report_worst_slack -min
            sta::redirect_string_end

            # Read the constraints of the inputs
            if {$index < $data_count} {
                foreach port $inputs {
                    set name [get_full_name $port]
                    set relation [dict get $table $name relation]
                    set launch [lindex $relation 0]
                    set separations [dict create {*}[concat {*}[lrange $relation 1 end]]]
                    set vertex [port_vertex $port]
                    foreach rf {rise fall} {
                        set late [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $rf max] arrival]]
                        set early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $rf min] arrival]]
                        set hold_slack [get_property $port slack_min_$rf]
                        if {[dict size $separations] == 1} {
                            set setup_slacks [dict create $launch [get_property $port slack_max_$rf]]
                        } else {
                            set setup_slacks [dict create]
                            foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 1 \
                                -endpoint_path_count 1] {
                                set clock [get_name [$end target_clk]]
                                set slack [sta::time_sta_ui [$end slack]]
                                if {![dict exists $setup_slacks $clock] || $slack < [dict get $setup_slacks $clock]} {
                                    dict set setup_slacks $clock $slack
                                }
                            }
                        }
                        dict for {clock separation} $separations {
                            if {![dict exists $setup_slacks $clock] || abs([dict get $setup_slacks $clock]) > 1e6} {
                                utl::error FLW 975 "Input $name has no setup path to $clock for a $rf edge."
                            }
                            lappend ::model_values($name,setup_$rf,$clock) \
                                [expr {$separation - $late - [dict get $setup_slacks $clock]}]
                        }
                        if {abs($hold_slack) > 1e6} {
                            utl::error FLW 975 "Input $name has no hold path for a $rf edge."
                        }
                        lappend ::model_values($name,hold_$rf,$launch) [expr {$early - $hold_slack}]
                    }
                }
            }

            # Read the arrivals and slews of the outputs
            if {$index < $load_count} {
                foreach port $outputs {
                    set name [get_full_name $port]
                    set vertex [port_vertex $port]
                    foreach rf {rise fall} {
                        foreach side {max min} {
                            set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
                            lappend ::model_values($name,delay_${side}_$rf) [sta::time_sta_ui [$path arrival]]
                            lappend ::model_values($name,slew_${side}_$rf) [get_property $port slew_${side}_$rf]
                        }
                    }
                }
            }
        }
    }
    return $table
}

# Write a table of the characterization, one row per clock slew
proc table_values {values columns indent} {
    set rows {}
    for {set start 0} {$start < [llength $values]} {incr start $columns} {
        set row [lrange $values $start [expr {$start + $columns - 1}]]
        lappend rows "\"[join [lmap value $row { format %.4f $value }] {, }]\""
    }
    return "values( \\\n$indent  [join $rows ", \\\n$indent  "]);"
}

proc table_group {kind template values columns indent} {
    set text "$indent$kind\($template) \{\n"
    append text "$indent  [table_values $values $columns "$indent  "]\n"
    append text "$indent\}\n"
    return $text
}

# Timing groups of one port
proc port_groups {name table indent side} {
    set relation [dict get $table $name relation]
    set inner "$indent  "
    set text ""
    if {[dict get $table $name kind] eq "input"} {
        set columns [llength $::model_data_slews]
        set launch [lindex $relation 0]
        foreach group [lrange $relation 1 end] {
            set clock [lindex $group 0]
            set checks [expr {$clock eq $launch ? "setup hold" : "setup"}]
            foreach check $checks {
                append text "${indent}timing() \{\n"
                append text "${inner}related_pin : \"$clock\";\n"
                append text "${inner}timing_type : ${check}_rising;\n"
                foreach rf {rise fall} {
                    set values [lmap value $::model_values($name,${check}_$rf,$clock) {
                        expr {$value + $::model_margin} }]
                    append text [table_group ${rf}_constraint snowcap_constraint $values $columns $inner]
                }
                append text "$indent\}\n"
            }
        }
    } else {
        set columns [llength $::model_loads]
        foreach side $side {
            append text "${indent}timing() \{\n"
            append text "${inner}related_pin : \"$relation\";\n"
            append text "${inner}timing_type : rising_edge;\n"
            set margin [expr {$side eq "max" ? $::model_margin : -$::model_margin}]
            foreach rf {rise fall} {
                set values [lmap value $::model_values($name,delay_${side}_$rf) { expr {$value + $margin} }]
                append text [table_group cell_$rf snowcap_delay $values $columns $inner]
                append text [table_group ${rf}_transition snowcap_delay $::model_values($name,slew_${side}_$rf) \
                    $columns $inner]
            }
            append text "$indent\}\n"
        }
    }
    return $text
}

# Capacitance of a pin, with the early and late load of an input
# An output gets none, since its tables already hold the net inside the block up to the pin.
proc pin_capacitance {name indent} {
    if {![info exists ::model_caps($name)]} {
        return "${indent}capacitance : 0;\n"
    }
    lassign [lmap value $::model_caps($name) { format %.4f $value }] early late
    set text "${indent}capacitance : $late;\n"
    foreach rf {rise fall} {
        append text "${indent}${rf}_capacitance : $late;\n"
        append text "${indent}${rf}_capacitance_range ($early, $late);\n"
    }
    return $text
}

# Put the characterized groups in place of the writer's signal arcs
# The late model (side max) carries the late clock-to-output delays and the early model (side min) the early ones.
# A library holds one arc per pin pair and type, so the two go in two libraries of the same arcs, which a parent
# reads with read_liberty -max and -min. Both carry the same setup and hold constraints.
# The clock pins keep the writer's insertion delays (min and max_clock_tree_path), which a parent's clock tree
# synthesis reads. Every other timing group of the writer is dropped.
proc replace_port_groups {text table side} {
    set templates "  lu_table_template(snowcap_constraint) \{\n"
    append templates "    variable_1 : related_pin_transition;\n"
    append templates "    variable_2 : constrained_pin_transition;\n"
    append templates "    index_1(\"[join $::model_clock_slews {, }]\");\n"
    append templates "    index_2(\"[join $::model_data_slews {, }]\");\n"
    append templates "  \}\n"
    append templates "  lu_table_template(snowcap_delay) \{\n"
    append templates "    variable_1 : input_net_transition;\n"
    append templates "    variable_2 : total_output_net_capacitance;\n"
    append templates "    index_1(\"[join $::model_clock_slews {, }]\");\n"
    append templates "    index_2(\"[join $::model_loads {, }]\");\n"
    append templates "  \}\n"
    set template_pattern {  lu_table_template\(template_1\) \{\n    variable_1 : total_output_net_capacitance;\n}
    append template_pattern {    index_1\("[^"]*"\);\n  \}\n}
    if {[regsub $template_pattern $text [string map {\\ \\\\ & \\&} $templates] text] != 1} {
        utl::error FLW 976 "The Liberty model has no single load template to replace."
    }
    set output ""
    set pin ""
    set skip ""
    set written 0
    foreach line [split $text \n] {
        if {$skip ne ""} {
            if {$line eq $skip} {
                set skip ""
            }
            continue
        }
        if {$pin eq "" && [regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent pin]} {
            set clock_pin 0
            append output $line\n
            continue
        }
        if {$pin ne ""} {
            if {[regexp {^\s*clock : true;$} $line]} {
                set clock_pin 1
            }
            if {[regexp {^(\s*)capacitance : [0-9.]+;$} $line -> pin_indent]} {
                append output [pin_capacitance $pin $pin_indent]
                continue
            }
            if {$line eq "$indent  timing() \{" && !$clock_pin} {
                set skip "$indent  \}"
                continue
            }
            if {$line eq "$indent\}"} {
                if {[dict exists $table $pin]} {
                    append output [port_groups $pin $table "$indent  " $side]
                    incr written
                } elseif {!$clock_pin} {
                    utl::error FLW 977 "Pin $pin of the model was not characterized."
                }
                set pin ""
            }
        }
        append output $line\n
    }
    if {$written != [dict size $table]} {
        utl::error FLW 978 "Only $written of [dict size $table] characterized ports were found in the model."
    }
    return [string trimright $output \n]\n
}
