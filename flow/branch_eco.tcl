# Clock branch balance on the routed database
#
# The tree stage sizes each branch on placement estimates of its wires, and routing then moves a branch's register
# mean by some picoseconds against the estimate: in run r2a the worst branch read within 11 ps of the ungated mean at
# the tree stage and +13.9 ps at SS on sign-off's extraction. Here, on the routed database with sign-off's extraction,
# each branch of clk_core whose register mean lies further than the threshold from the mean of the ungated registers
# is sized again: its gate, then each of its leaf buffers, then its gate again, each to the size that brings the
# branch's register mean nearest the ungated mean with every register's clock slew within the limit. Sizing the leaves
# alone was tried first on run r2b's routed database and left 19 of 38 such branches outside 5 ps: the early branches
# are held by the slew limit, and a late branch's larger leaves load its gate. The ungated branches keep their cells
# and wires, so the ungated mean is the fixed target; a resized gate moves its clock pin on its tap's net, which is
# then routed again with the branch's own nets. The arrivals are the late ones at the slowest loaded corner (SS),
# where the branches spread most. Times are in the session's unit, ps.

# The gate sizes are the tree stage's (flow/clock_balance.tcl), which leaves out the ICG*DC cells
set ::branch_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set ::branch_first_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set ::branch_leaf_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L}

proc branch_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 981 "Clock pin [get_full_name $pin] has no arrival."
    }
    return $value
}

proc branch_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [branch_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# The input pins on the net that a pin drives
proc branch_loads {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# The branches of a clock: for each clock gate, its leaf buffers and each leaf's register clock pins, and the register
# clock pins that no gate reaches. SRAM clock pins are left out, as in the clock report's balance.
proc clock_branches {clock_name} {
    set registers [dict create]
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name]] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set registers [get_full_name $pin] $pin
        }
    }
    set gated [dict create]
    set branches {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        if {$clock_name ni [lmap clock [get_property $output clocks] {get_property $clock full_name}]} {
            continue
        }
        set leaves {}
        foreach load [branch_loads $output] {
            set cell [get_cells -of_objects $load]
            if {![string match BUF* [get_property $cell ref_name]]} {
                utl::error FLW 982 "Clock gate [get_full_name $gate] drives [get_full_name $load], which is no leaf buffer."
            }
            set pins {}
            foreach sink [branch_loads [get_pins -of_objects $cell -filter "direction == output"]] {
                set name [get_full_name $sink]
                if {![dict exists $registers $name]} {
                    utl::error FLW 983 "Leaf [get_full_name $cell] of [get_full_name $gate] drives $name, which is no register clock pin of $clock_name."
                }
                dict set gated $name 1
                lappend pins $sink
            }
            lappend leaves [list $cell $pins]
        }
        lappend branches [list $gate $leaves]
    }
    # Each ungated register hangs on a leaf buffer, which hangs on the branch's first buffer
    set ungated {}
    set ungated_leaves [dict create]
    dict for {name pin} $registers {
        if {[dict exists $gated $name]} {
            continue
        }
        lappend ungated $pin
        set leaf [branch_driver $pin]
        set first [expr {$leaf eq "" ? "" : [branch_driver [get_pins [get_full_name $leaf]/A]]}]
        if {$first eq "" || ![string match BUF* [get_property $leaf ref_name]] || ![string match BUF* [get_property $first ref_name]]} {
            utl::error FLW 985 "Ungated register clock pin $name is not reached through a first buffer and a leaf buffer."
        }
        dict lappend ungated_leaves [get_full_name $first] [get_full_name $leaf] $pin
    }
    if {![llength $ungated]} {
        utl::error FLW 984 "Clock $clock_name has no ungated register to balance its branches against."
    }
    set ungated_branches {}
    dict for {first pairs} $ungated_leaves {
        set pins_by_leaf [dict create]
        foreach {leaf pin} $pairs {
            dict lappend pins_by_leaf $leaf $pin
        }
        set leaves {}
        dict for {leaf pins} $pins_by_leaf {
            lappend leaves [list [get_cells $leaf] $pins]
        }
        lappend ungated_branches [list [get_cells $first] $leaves]
    }
    return [list $branches $ungated $ungated_branches]
}

# The cell that drives the net of a pin, or "" where none does
proc branch_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    return [get_cells -of_objects $driver]
}

proc branch_pins {leaves} {
    return [concat {*}[lmap leaf $leaves {lindex $leaf 1}]]
}

# The worst register slew below some leaves
proc branch_slew {leaves} {
    set slew 0.0
    foreach pin [branch_pins $leaves] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return $slew
}

# Return the branches of clk_core whose register mean lies further than the threshold from the ungated mean
proc unbalanced_branches {threshold} {
    lassign [clock_branches clk_core] branches ungated ungated_branches
    set target [branch_mean $ungated]
    set unbalanced {}
    foreach branch $branches {
        lassign $branch gate leaves
        if {[llength $leaves] && abs([branch_mean [branch_pins $leaves]] - $target) > $threshold} {
            lappend unbalanced $branch
        }
    }
    return $unbalanced
}

# Give a cell the size that brings a branch's register mean nearest the target, with its register slew within the
# limit, and return whether the size changed
proc fit_branch_cell {cell sizes leaves target slew_limit} {
    set original [get_property $cell ref_name]
    set pins [branch_pins $leaves]
    set best ""
    set best_error 0
    foreach size $sizes {
        replace_cell $cell $size
        set slew [branch_slew $leaves]
        set error [expr {abs([branch_mean $pins] - $target) + ($slew > $slew_limit ? 1000 + $slew : 0)}]
        if {$best eq "" || $error < $best_error} {
            set best $size
            set best_error $error
        }
    }
    replace_cell $cell $best
    return [expr {$best ne $original}]
}

# Size a branch's first cell, its leaves and its first cell again to a target. Return the cells resized.
proc fit_branch_to {branch first_sizes target slew_limit} {
    lassign $branch first leaves
    set cells [list $first $first_sizes]
    foreach leaf $leaves {
        lappend cells [lindex $leaf 0] $::branch_leaf_sizes
    }
    lappend cells $first $first_sizes
    set changed {}
    foreach {cell sizes} $cells {
        if {[fit_branch_cell $cell $sizes $leaves $target $slew_limit]} {
            lappend changed [get_full_name $cell]
        }
    }
    return $changed
}

# The offsets of the gated branches from the ungated mean, lowest and highest
proc branch_offset_range {branches target} {
    set offsets {}
    foreach branch $branches {
        set leaves [lindex $branch 1]
        if {[llength $leaves]} {
            lappend offsets [expr {[branch_mean [branch_pins $leaves]] - $target}]
        }
    }
    return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Balance in rounds. Each round sizes the gate, the leaves and the gate again of each gated branch further than the
# threshold from the ungated mean. Where the gated offsets that remain are not centred on zero (a gate at its largest
# size, or at its smallest with the register slew at the limit, cannot move further), the ungated branches are then
# sized to the centre of that range, and the next round fits the gated branches to the new ungated mean. A resized
# first cell loads its tap differently, which moves the other branches on that tap, and so the target too. Return the
# number of cells resized.
proc balance_routed_branches {threshold slew_limit rounds} {
    set changed [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [clock_branches clk_core] branches ungated ungated_branches
        set target [branch_mean $ungated]
        set fitted 0
        foreach branch $branches {
            lassign $branch gate leaves
            if {![llength $leaves]} {
                continue
            }
            set before [expr {[branch_mean [branch_pins $leaves]] - $target}]
            if {abs($before) <= $threshold} {
                continue
            }
            foreach name [fit_branch_to $branch $::branch_gate_sizes $target $slew_limit] {
                dict set changed $name 1
            }
            incr fitted
            set after [expr {[branch_mean [branch_pins $leaves]] - $target}]
            puts [format "Branch ECO: round %d, %s %+.1f ps to %+.1f ps, gate %s, register slew %.1f ps" $round \
                [get_full_name [get_pins -of_objects $gate -filter "direction == output"]] $before $after \
                [get_property $gate ref_name] [branch_slew $leaves]]
        }
        lassign [branch_offset_range $branches $target] low high
        set centre [expr {($low + $high) / 2.0}]
        puts [format "Branch ECO: round %d, ungated mean %.1f ps over %d registers, %d of %d gated branches fitted, offsets %+.1f to %+.1f ps" \
            $round $target [llength $ungated] $fitted [llength $branches] $low $high]
        set centred 0
        if {abs($centre) > 1.0 && $round < $rounds} {
            foreach branch $ungated_branches {
                set before [expr {[branch_mean [branch_pins [lindex $branch 1]]] - $target}]
                foreach name [fit_branch_to $branch $::branch_first_sizes [expr {$target + $centre}] $slew_limit] {
                    dict set changed $name 1
                }
                puts [format "Branch ECO: round %d, %s %+.1f ps to %+.1f ps, first cell %s, register slew %.1f ps" $round \
                    [get_full_name [lindex $branch 0]] $before [expr {[branch_mean [branch_pins [lindex $branch 1]]] - $target}] \
                    [get_property [lindex $branch 0] ref_name] [branch_slew [lindex $branch 1]]]
            }
            set centred 1
            puts [format "Branch ECO: round %d, %d ungated branches sized to %.1f ps, the centre of the gated offsets" \
                $round [llength $ungated_branches] [expr {$target + $centre}]]
        }
        if {!$fitted && !$centred} {
            break
        }
    }
    lassign [clock_branches clk_core] branches ungated ungated_branches
    set target [branch_mean $ungated]
    lassign [branch_offset_range $branches $target] low high
    puts [format "Branch ECO: gated branches %+.1f to %+.1f ps from the ungated mean of %.1f ps" $low $high $target]
    return [dict size $changed]
}
