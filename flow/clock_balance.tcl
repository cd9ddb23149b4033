# Clock branch balance of clk_core

# Masters that each kind of clock cell may take. The few RVT sizes serve the smallest branches, which would otherwise
# arrive early at every LVT size. The ICG*DC gates are left out: their pins are drawn with M2 straps and V1s of their
# own, and in runs r2a and r2b the router put its access via on the M1 of an ICGx8DC's CLK pin 4 nm beside one of those
# V1s, which breaks the deck's V1 corner spacing (V1.S.2, 23 nm) while the router, which does not check that rule,
# reported the pin clean.
set ::gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx5_ASAP7_75t_L}
set ::first_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::tap_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Change a cell's size and estimate its nets again, since their pins move with the new master
proc set_master {inst name} {
    if {[[$inst getMaster] getName] eq $name} {
        return
    }
    $inst swapMaster [[ord::get_db] findMaster $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            est::estimate_parasitic_net [get_nets [$net getName]]
        }
    }
}

# Measure the sinks of each leaf once: their count, and the mean arrival and worst slew that the leaf net adds to the
# leaf's output. A size change leaves the wires as they are, so a fit then reads only the leaf outputs, which the
# timer updates incrementally.
proc measure_leaves {} {
    set ::leaf_wire [dict create]
    foreach driver [concat {*}[lmap branch $::clock_branches {lindex $branch 3}] $::sram_clock_buffers] {
        set output [get_pins [$driver getName]/Y]
        set net [[$driver findITerm Y] getNet]
        set pins [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
        set arrivals {}
        set slew 0.0
        foreach pin $pins {
            set value [get_property $pin arrival_max_rise]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                utl::error FLW 971 "Clock sink [get_full_name $pin] on [$net getName] has no arrival."
            }
            lappend arrivals $value
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        dict set ::leaf_wire $driver [list $output [llength $pins] \
            [expr {[mean $arrivals] - [get_property $output arrival_max_rise]}] \
            [expr {$slew - [get_property $output slew_max]}]]
    }
}

# Return the mean sink arrival and the worst sink slew in ps below some leaves
proc leaf_timing {leaves} {
    set total 0.0
    set count 0
    set slew 0.0
    foreach leaf $leaves {
        lassign [dict get $::leaf_wire $leaf] output sinks arrival_offset slew_offset
        set total [expr {$total + $sinks * ([get_property $output arrival_max_rise] + $arrival_offset)}]
        incr count $sinks
        set slew [expr {max($slew, [get_property $output slew_max] + $slew_offset)}]
    }
    return [list [expr {$total / $count}] $slew]
}

# Give a cell the size whose leaves' mean sink arrival comes nearest the target, with their slew within the limit
proc fit_size {inst sizes leaves target slew_limit} {
    set best ""
    set best_error 0
    foreach size $sizes {
        set_master $inst $size
        lassign [leaf_timing $leaves] arrival slew
        set error [expr {abs($arrival - $target) + ($slew > $slew_limit ? 1000 + $slew : 0)}]
        if {$best eq "" || $error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    set_master $inst $best
    return $best_error
}

# Size a branch: its first cell, its leaves together and its first cell again, then each leaf to the branch mean
proc fit_branch {first leaves target slew_limit} {
    set sizes [expr {[string match ICG* [[$first getMaster] getName]] ? $::gate_sizes : $::first_buffer_sizes}]
    fit_size $first $sizes $leaves $target $slew_limit
    set best ""
    set best_error 0
    foreach size $::leaf_sizes {
        foreach leaf $leaves {
            set_master $leaf $size
        }
        lassign [leaf_timing $leaves] arrival slew
        set error [expr {abs($arrival - $target) + ($slew > $slew_limit ? 1000 + $slew : 0)}]
        if {$best eq "" || $error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    foreach leaf $leaves {
        set_master $leaf $best
    }
    set error [fit_size $first $sizes $leaves $target $slew_limit]
    if {[llength $leaves] > 1} {
        set branch_mean [lindex [leaf_timing $leaves] 0]
        foreach leaf $leaves {
            fit_size $leaf $::leaf_sizes [list $leaf] $branch_mean $slew_limit
        }
        set error [expr {abs([lindex [leaf_timing $leaves] 0] - $target)}]
    }
    return $error
}

# Balance the taps to their mean output arrival, every branch to the mean of all registers, and the SRAM clocks to
# just after the registers
proc balance_branches {rounds slew_limit sram_offset} {
    estimate_parasitics -placement
    for {set round 1} {$round <= $rounds} {incr round} {
        set start [clock seconds]
        set tap_arrivals [lmap tap $::clock_taps {get_property [get_pins [$tap getName]/Y] arrival_max_rise}]
        set tap_target [mean $tap_arrivals]
        foreach tap $::clock_taps {
            set best ""
            set best_error 0
            foreach size $::tap_sizes {
                set_master $tap $size
                set error [expr {abs([get_property [get_pins [$tap getName]/Y] arrival_max_rise] - $tap_target)}]
                if {$best eq "" || $error < $best_error} {
                    set best $size
                    set best_error $error
                }
            }
            set_master $tap $best
        }

        measure_leaves
        set drivers {}
        foreach branch $::clock_branches {
            lappend drivers {*}[lindex $branch 3]
        }
        set target [lindex [leaf_timing $drivers] 0]
        set worst 0.0
        foreach branch $::clock_branches {
            lassign $branch kind first tap leaves
            set worst [expr {max($worst, [fit_branch $first $leaves $target $slew_limit])}]
        }
        foreach buffer $::sram_clock_buffers {
            fit_size $buffer $::leaf_sizes [list $buffer] [expr {$target + $sram_offset}] $slew_limit
        }

        estimate_parasitics -placement
        set arrivals {}
        set slew 0.0
        foreach driver $drivers {
            foreach pin [get_pins -of_objects [get_nets [[[$driver findITerm Y] getNet] getName]] -filter "direction == input"] {
                lappend arrivals [get_property $pin arrival_max_rise]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        set tap_arrivals [lmap tap $::clock_taps {get_property [get_pins [$tap getName]/Y] arrival_max_rise}]
        puts [format "Clock balance: round %d, taps %.1f to %.1f ps, registers %.1f to %.1f ps (target %.1f, mean %.1f), worst branch error %.1f ps, slew %.1f ps" \
            $round [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target [mean $arrivals] $worst $slew]
        puts "Clock balance: round $round took [expr {[clock seconds] - $start}] s"
    }
}
