# After clock tree synthesis

set block [ord::get_db_block]

# Return the instance that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Follow a clock net up through buffers and inverters to its port; a clock gate on the way gives ""
proc ungated_root {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Collect the leaf buffers of each ungated register tree, with their locations
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set clocks_registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            set clocks_registers 1
            break
        }
    }
    if {!$clocks_registers} {
        continue
    }
    set root [ungated_root $net]
    if {$root eq ""} {
        continue
    }
    set location [$inst getLocation]
    dict lappend leaves $root [list $net {*}$location]
}

# Give each SRAM clock pin a buffer of its own, placed at the pin and fed from the branch net above the nearest leaf of
# its clock's register tree. The pin loads 25 fF, as much as 40 flops: hung on a shared leaf in run full3, it pushed
# the far registers of that leaf over the clock slew limit. One buffer stage below the branch, the SRAM clock arrives
# with the leaf's registers, and no later, because the SRAM's inputs need 50 ps of hold.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry name clock
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $leaves $clock]} {
        utl::error FLW 910 "No register tree leaf found on $clock for $name."
    }

    # Find the nearest leaf and the branch net that feeds it
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $clock] {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [net_driver $best]
    set branch [[$leaf_buffer findITerm A] getNet]

    # Place the buffer in the open row in front of the pin edge
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    set macro_box [$inst getBBox]
    set width [$sram_buffer_master getWidth]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set buffer_x [expr {[$macro_box xMin] - $width - 2 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $buffer_x [expr {$y - [$sram_buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "SRAM clock: %s/clk on %s, fed from %s above leaf %s (%.1f um from the pin)" $name [$buffer getName] \
        [$branch getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
detailed_placement

# Read the constraints again, now with propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Upsize the driver of each clock net with a clock pin over the slew target at SS
source $::env(CLOCK_SLEW_TCL)
if {[upsize_clock_drivers $::env(CTS_CLOCK_SLEW_TARGET)] > 0} {
    estimate_parasitics -placement
}

# Repair setup and hold at both corners, then give the paths from input ports their own hold margin
repair_timing_helper
source $::env(PORT_HOLD_TCL)
hold_port_paths $::env(PORT_HOLD_MARGIN) 100 BUFx2_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
