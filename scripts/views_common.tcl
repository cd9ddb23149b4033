# Shared steps of the hand-off views

# Interface, inputs, outputs
set view_interfaces {
    {slice_load {sl_valid sl_data[*]} {sl_ready}}
    {voxel_issue {vi_valid vi_index[*]} {vi_ready}}
    {results {} {res_valid res_potential[*] res_influence[*] res_curvature[*] res_tag[*]}}
    {configuration {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_ack cfg_rdata[*]}}
    {scan {scan_en scan_in[*]} {scan_out[*]}}
    {resets {rst_core_n rst_cfg_n} {}}
}
set view_clocks {clk_core clk_cfg}

# Find the interface of a port name
proc port_interface {name} {
    foreach entry $::view_interfaces {
        lassign $entry interface inputs outputs
        foreach pattern [concat $inputs $outputs] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                return $interface
            }
        }
    }
    return ""
}

# Worst setup and hold path of an interface's inputs or outputs
# Each side gives slack, check margin, data arrival and port, in ps, or nothing where no path is constrained.
proc port_timing {patterns direction} {
    set ports [get_ports -quiet $patterns]
    set found [dict create]
    if {![llength $ports]} {
        return $found
    }
    foreach side {max min} {
        if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        }
        set worst ""
        foreach end $ends {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            continue
        }
        if {$direction eq "in"} {
            set port [get_full_name [[[$worst path] start_path] pin]]
        } else {
            set port [get_full_name [$worst pin]]
        }
        dict set found $side [list [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst margin]] \
            [sta::time_sta_ui [$worst data_arrival_time]] $port]
    }
    return $found
}

# Write the port timing of every interface as a table
proc write_port_timing {path} {
    set stream [open $path w]
    puts $stream "interface\tdirection\tcheck\tslack_ps\tmargin_ps\tarrival_ps\tport"
    foreach entry $::view_interfaces {
        lassign $entry interface inputs outputs
        foreach direction {in out} patterns [list $inputs $outputs] {
            if {![llength $patterns]} {
                continue
            }
            set timing [port_timing $patterns $direction]
            foreach side {max min} check {setup hold} {
                if {[dict exists $timing $side]} {
                    lassign [dict get $timing $side] slack margin arrival port
                    set values [lmap value [list $slack $margin $arrival] { regsub {^-(0\.00)$} [format %.2f $value] {\1} }]
                    puts $stream [join [list $interface $direction $check {*}$values $port] \t]
                } else {
                    puts $stream "$interface\t$direction\t$check\t-\t-\t-\t-"
                }
            }
        }
    }
    close $stream
}

# Write the worst setup and hold slack of every signal port, in ps, or "-" where no path is constrained
# The paths are searched one port at a time, since the slack property of a port held by set_case_analysis is its
# arrival and no check.
proc write_port_slacks {path} {
    set stream [open $path w]
    puts $stream "port\tinterface\tdirection\tsetup_ps\thold_ps"
    foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
        lassign $port name object
        set direction [get_property $object direction]
        if {$name in $::view_clocks || $direction ni {input output}} {
            continue
        }
        set slacks {}
        foreach side {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            } else {
                set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            }
            set worst ""
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            lappend slacks [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
        }
        puts $stream [join [list $name [port_interface $name] [string range $direction 0 end-3] {*}$slacks] \t]
    }
    close $stream
}

# Count the drivers of nets that the SPEF leaves without parasitics
# The clock tree's dummy loads (clkload*) drive no net, and the report lists them too.
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set list_start [string first " unannotated drivers." $text]
    set list_end [string first "\nFound " $text [expr {$list_start + 1}]]
    if {$list_start < 0 || $list_end < 0
        || ![regexp {\nFound (\d+) partially unannotated drivers} [string range $text $list_end end] -> partial]} {
        error "report_parasitic_annotation gave no count of unannotated drivers: [string range $text 0 400]"
    }
    set list [string range $text [expr {$list_start + 21}] $list_end]
    set count $partial
    foreach line [split $list \n] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || [$pin net] ne "NULL"} {
            if {$count < 10} {
                puts "views: no parasitics on the net of $name"
            }
            incr count
        }
    }
    return $count
}
