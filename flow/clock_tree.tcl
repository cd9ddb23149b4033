# Clock tree of clk_core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port clk_core

# Return a master by name, or stop
proc tree_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 960 "No master $name for the clock tree."
    }
    return $master
}

# Return the centroid {x y} of a list of {item x y}
proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Split points {item x y} at the median of their wider side into two halves of equal count
proc bisect {points} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Split points by recursive bisection until no group holds more than size
proc split_by_size {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set groups {}
    foreach half [bisect $points] {
        lappend groups {*}[split_by_size $half $size]
    }
    return $groups
}

# Split points by recursive bisection into 2^levels groups
proc split_by_levels {points levels} {
    if {$levels == 0 || [llength $points] < 2} {
        return [list $points]
    }
    set groups {}
    foreach half [bisect $points] {
        lappend groups {*}[split_by_levels $half [expr {$levels - 1}]]
    }
    return $groups
}

# Place a new cell with its centre at {x y}, inside the core; detailed placement legalizes it
proc place_cell {name master_name location} {
    set block [ord::get_db_block]
    set master [tree_master $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    lassign $location x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Return a new clock net. Its name must differ from every instance name, because a Verilog netlist holds both in one
# name space.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Return the centre of an instance
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hang the sinks that were taken off for the tree builder back on the port net
set root_net [[$block findBTerm $clock_port] getNet]
foreach entry $::clock_core_sinks {
    lassign $entry name pin
    [[$block findInst $name] findITerm $pin] connect $root_net
}

# Collect the sinks of the port net: ungated registers and clock gates
set ungated {}
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend ungated [list $iterm {*}[cell_centre $inst]]
    } else {
        utl::error FLW 961 "Unexpected sink [$inst getName]/[[$iterm getMTerm] getName] ($master) on $clock_port."
    }
}

# Collect the registers below each gate
set gate_registers [dict create]
set registers $ungated
foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            utl::error FLW 962 "Unexpected sink [$inst getName] below clock gate [$gate getName]."
        }
        lappend sinks [list $iterm {*}[cell_centre $inst]]
    }
    if {![llength $sinks]} {
        utl::error FLW 963 "Clock gate [$gate getName] clocks no register."
    }
    dict set gate_registers $gate $sinks
    lappend registers {*}$sinks
}
puts "Clock tree: $clock_port has [llength $registers] registers, [llength $ungated] of them ungated, and [llength $gates] clock gates"

# Split the registers into the tap clusters, four per upper-level buffer
set tap_levels $::env(CLOCK_TAP_LEVELS)
set upper_levels $::env(CLOCK_UPPER_LEVELS)
set clusters [split_by_levels $registers $tap_levels]
set taps {}
set index 0
foreach cluster $clusters {
    lappend taps [list $index [centroid $cluster] [llength $cluster]]
    incr index
}

# Find the tap nearest each point
proc nearest_tap {taps location} {
    lassign $location x y
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign [lindex $tap 1] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $tap 0]
            set best_distance $distance
        }
    }
    return $best
}

# Group the branches. A gate with more registers than a branch takes is cloned, each copy on the same enable, so that
# every first cell drives a similar number of leaves. The ungated registers of each tap cluster are grouped alike.
set branch_size $::env(CLOCK_BRANCH_SIZE)
set branches {}
set clone_index 0
foreach gate $gates {
    set groups [split_by_size [dict get $gate_registers $gate] $branch_size]
    set first $gate
    foreach group $groups {
        if {$first eq ""} {
            set first [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clone_index]
            foreach pin {ENA SE} {
                [$first findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$first findITerm GCLK] connect [clock_net clock_gate_clone_${clone_index}_out]
            puts "Clock tree: [$first getName] is a copy of [$gate getName]"
            incr clone_index
        }
        lappend branches [list gate $first [centroid $group] $group]
        set first ""
    }
}
set ungated_by_tap [dict create]
foreach register $ungated {
    dict lappend ungated_by_tap [nearest_tap $taps [lrange $register 1 2]] $register
}
dict for {tap sinks} $ungated_by_tap {
    foreach group [split_by_size $sinks $branch_size] {
        lappend branches [list buffer "" [centroid $group] $group]
    }
}

# Feed each branch from the nearest tap that has room, largest branches first, so that no tap drives many more
# first cells than the others
set capacity [expr {int(ceil(double([llength $branches]) / [llength $taps])) + 1}]
set load [dict create]
set assigned {}
foreach branch [lsort -decreasing -command {apply {{a b} {expr {[llength [lindex $a 3]] - [llength [lindex $b 3]]}}}} $branches] {
    lassign $branch kind first location sinks
    lassign $location x y
    set best ""
    set best_distance 0
    foreach tap $taps {
        set index [lindex $tap 0]
        if {[dict exists $load $index] && [dict get $load $index] >= $capacity} {
            continue
        }
        lassign [lindex $tap 1] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    dict incr load $best
    lappend assigned [list $kind $first $best $location $sinks]
}
set branches $assigned

# Move each tap to the centroid of the first cells that it feeds, weighted by their registers
set moved {}
foreach tap $taps {
    lassign $tap index location count
    set points {}
    foreach branch $branches {
        if {[lindex $branch 2] == $index} {
            foreach register [lindex $branch 4] {
                lappend points [list "" {*}[lindex $branch 3]]
            }
        }
    }
    if {[llength $points]} {
        set location [centroid $points]
    }
    lappend moved [list $index $location $count]
}
set taps $moved

# Build the root at the port and the trunk to the register centroid
set root_master $::env(CLOCK_ROOT_BUFFER)
set upper_master $::env(CLOCK_UPPER_BUFFER)
set port_box [[$block findBTerm $clock_port] getBBox]
set core [$block getCoreArea]
set root [place_cell clock_root $root_master [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]]]
[$root findITerm A] connect $root_net
set trunk_net [clock_net clock_trunk]
[$root findITerm Y] connect $trunk_net
set upper_nets [list $trunk_net]

# Build the upper levels, each buffer at the centroid of the registers below it
set parent_nets [list [list $trunk_net $registers]]
set level_index 0
for {set level 0} {$level < $upper_levels} {incr level} {
    set children {}
    foreach parent $parent_nets {
        lassign $parent parent_net points
        foreach group [split_by_levels $points [expr {$level == 0 && $::env(CLOCK_TRUNK_BUFFER) ? 0 : 2}]] {
            set buffer [place_cell clock_level${level}_$level_index $upper_master [centroid $group]]
            [$buffer findITerm A] connect $parent_net
            set net [clock_net clock_level${level}_${level_index}_out]
            [$buffer findITerm Y] connect $net
            lappend upper_nets $net
            lappend children [list $net $group]
            incr level_index
        }
    }
    set parent_nets $children
}

# Build the taps, each fed from the upper-level net whose registers hold most of its cluster
set tap_nets [dict create]
set ::clock_taps {}
foreach tap $taps {
    lassign $tap index location count
    set cluster [lindex $clusters $index]
    set members [dict create]
    foreach register $cluster {
        dict set members [lindex $register 0] 1
    }
    set parent ""
    set parent_share -1
    foreach candidate $parent_nets {
        set share 0
        foreach register [lindex $candidate 1] {
            if {[dict exists $members [lindex $register 0]]} {
                incr share
            }
        }
        if {$share > $parent_share} {
            set parent [lindex $candidate 0]
            set parent_share $share
        }
    }
    set buffer [place_cell clock_tap_$index $::env(CLOCK_TAP_BUFFER) $location]
    [$buffer findITerm A] connect $parent
    lappend ::clock_taps $buffer
    set net [clock_net clock_tap_${index}_out]
    [$buffer findITerm Y] connect $net
    lappend upper_nets $net
    dict set tap_nets $index $net
    puts [format "Clock tree: tap %d at %.1f %.1f um for %d registers, fed from %s" $index \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] $count [$parent getName]]
}

# Build each branch: tap, first cell, leaf buffers, registers. A gate is moved to the centroid of its registers, and
# the ungated registers of each cluster get a buffer in the gate's place.
set leaf_size $::env(CLOCK_LEAF_SIZE)
set leaf_master $::env(CLOCK_LEAF_BUFFER)
set ungated_master $::env(CLOCK_UNGATED_BUFFER)
set gate_master $::env(CLOCK_GATE_CELL)
set ::clock_branches {}
set branch_index 0
set leaf_index 0
foreach branch $branches {
    lassign $branch kind gate tap location sinks
    if {$kind eq "gate"} {
        set first $gate
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [dict get $tap_nets $tap]
        $gate swapMaster [tree_master $gate_master]
        set master [$gate getMaster]
        $gate setLocation [expr {[lindex $location 0] - [$master getWidth] / 2}] \
            [expr {[lindex $location 1] - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        set branch_net [[$gate findITerm GCLK] getNet]
    } else {
        set first [place_cell clock_ungated_$branch_index $ungated_master $location]
        [$first findITerm A] connect [dict get $tap_nets $tap]
        set branch_net [clock_net clock_ungated_${branch_index}_out]
        [$first findITerm Y] connect $branch_net
    }

    # Cluster the registers below the first cell into leaves
    set leaves {}
    foreach group [split_by_size $sinks $leaf_size] {
        set leaf [place_cell clock_leaf_$leaf_index $leaf_master [centroid $group]]
        [$leaf findITerm A] connect $branch_net
        set net [clock_net clock_leaf_${leaf_index}_out]
        [$leaf findITerm Y] connect $net
        foreach register $group {
            set iterm [lindex $register 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend leaves $leaf
        incr leaf_index
    }
    lappend ::clock_branches [list $kind $first $tap $leaves]
    puts [format "Clock tree: branch %d (%s) from tap %d, %d registers on %d leaves" $branch_index \
        [expr {$kind eq "gate" ? [$gate getName] : "ungated"}] $tap [llength $sinks] [llength $leaves]]
    incr branch_index
}

# Give each SRAM clock pin a buffer of its own at the pin, fed from the nearest ungated branch. The SRAM inputs need
# 50 ps of hold, so the SRAM clock must not arrive later than the registers that launch into them.
set sram_master $::env(SRAM_CLOCK_BUFFER)
set ::sram_clock_buffers {}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name clock
    if {$clock ne [$root_net getName]} {
        utl::error FLW 964 "SRAM $name was clocked from $clock, not $clock_port."
    }
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach branch $::clock_branches {
        lassign $branch kind first
        if {$kind ne "buffer"} {
            continue
        }
        lassign [cell_centre $first] first_x first_y
        set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $first
            set best_distance $distance
        }
    }
    set macro_box [$inst getBBox]
    set width [[tree_master $sram_master] getWidth]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - $width / 2 - 2 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $width / 2 + 2 * $dbu}]
    }
    set buffer [place_cell sram_clock_buffer_$index $sram_master [list $buffer_x $y]]
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    set net [clock_net sram_clock_$index]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lappend ::sram_clock_buffers $buffer
    puts [format "Clock tree: %s/clk on %s, fed from %s (%.1f um away)" $name [$buffer getName] [$best getName] \
        [expr {double($best_distance) / $dbu}]]
    incr index
}

# Route the upper levels with wider spacing on the layers where they run; below M4 they only reach the cell pins
create_ndr -name clock_upper -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
foreach net $upper_nets {
    assign_ndr -ndr clock_upper -net [$net getName]
}
# The tree builder gave the root nets of clk_cfg and its gated clocks a rule of double spacing on every layer. Where
# such a net reaches a cell pin on M1 or M2 beside a rail, the router's timing ECO of run r2r rerouted it and ended at
# 45 spacing markers of that rule there (the deck's own spacing was met), with one pin left without an access point
# (DRT-1231) in the same place. Those nets take the rule of the clk_core tree, which leaves the layers below M4 out.
set tree_builder_rules 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_upper"} {
        assign_ndr -ndr clock_upper -net [$net getName]
        incr tree_builder_rules
    }
}
puts "Clock tree: $tree_builder_rules nets of the tree builder take the rule clock_upper"

# Connect the supplies of the new cells and legalize them
global_connect
detailed_placement
puts "Clock tree: [llength $upper_nets] upper-level nets, [llength $::clock_branches] branches, $leaf_index leaves"
