# Hold margin for the paths from input ports
#
# A port's budget counts from the mean clock arrival of the layout (at_mean_arrival), and a port path has no common
# clock path with its capture register. In run full2 the path scan_in[0] to u_slice_loader/write_data[2]$_DFF_P_/SI,
# one buffer long into a register clocked 23 ps after the mean, reached sign-off 0.7 ps short; in run full3 the flow's
# hold repair to 15 ps left it at 8.8 ps after the tree. hold_port_paths puts a buffer ahead of each register pin whose
# hold slack from an input port is below its own margin, at either corner, where the pin's setup slack can spare the
# buffer's delay.
# A synchronizer's first stage takes an asynchronous input, whose budget has no meaning for hold, and gets no cell ahead
# of it.
# Times are in the session's unit, ps.

proc port_hold_paths {margin count} {
    return [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max $margin \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}

proc hold_port_paths {margin setup_floor buffer_cell {reestimate {estimate_parasitics -placement}} {rounds 4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [port_hold_paths $margin 1000]
        puts "Port hold round $round: [llength $paths] port paths below $margin ps of hold slack"
        if {![llength $paths]} {
            return $total
        }
        # Read every figure before the first edit, which invalidates the path objects
        set found {}
        foreach path $paths {
            set pin [get_property $path endpoint]
            lappend found [list [get_full_name $pin] [get_property $path slack]]
        }
        set inserted 0
        foreach entry $found {
            lassign $entry name hold
            if {[llength [get_ports -quiet $name]]} {
                puts [format "Port hold: output port %s keeps %.2f ps of hold" $name $hold]
                continue
            }
            if {[string match *.stage1\$* $name]} {
                puts [format "Port hold: synchronizer input %s keeps %.2f ps of hold" $name $hold]
                continue
            }
            set pin [get_pins $name]
            set setup_paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
            set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e9}]
            if {$setup < $setup_floor} {
                puts [format "Port hold: %s keeps %.2f ps of hold, since its setup slack is %.2f ps" $name $hold $setup]
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            set box [$iterm getBBox]
            set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
                [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
            set net [get_nets -of_objects $pin]
            incr total
            insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pin -location $location \
                -buffer_name port_hold_$total -net_name port_hold_net_$total
            puts [format "Port hold: port_hold_%d ahead of %s, hold slack %.2f ps, setup slack %.2f ps" \
                $total $name $hold $setup]
            incr inserted
        }
        if {!$inserted} {
            return $total
        }
        if {$reestimate ne ""} {
            {*}$reestimate
        }
    }
    set left [port_hold_paths $margin 1000]
    if {[llength $left]} {
        puts "Port hold: [llength $left] port paths stay below $margin ps after $rounds rounds"
    }
    return $total
}
