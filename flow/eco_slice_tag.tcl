# Functional ECO slice_tag on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
file mkdir $::env(REPORTS_DIR)

# Read the released layout
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the loader's tag-valid and free flops
proc loader_flops {block register} {
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {[regexp "^u_slice_loader/${register}\\\\\\\[(\[0-9\]+)\\\\\\\]\\\$" [$inst getName] -> index]
            && [[$inst getMaster] isSequential]} {
            dict set flops $index $inst
        }
    }
    return $flops
}
set tag_valid [loader_flops $block tag_valid]
set free [loader_flops $block free]
if {[dict size $tag_valid] != 4 || [dict size $free] != 4} {
    utl::error FLW 930 "Found [dict size $tag_valid] tag-valid and [dict size $free] free flops, not 4 of each."
}

# Gate each tag-valid data pin with the inverted free flop: next & ~free, where the scan flop's QN gives ~free
set gate_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set gate_pins {}
foreach index [lsort -integer [dict keys $tag_valid]] {
    set flop [dict get $tag_valid $index]
    set data_pin [$flop findITerm D]
    set next_net [$data_pin getNet]
    set free_net [[[dict get $free $index] findITerm QN] getNet]
    set gate [odb::dbInst_create $block $gate_master "eco_tag_clear_$index"]
    set gated_net [odb::dbNet_create $block "eco_tag_next_$index"]
    $data_pin disconnect
    $data_pin connect $gated_net
    [$gate findITerm A] connect $next_net
    [$gate findITerm B] connect $free_net
    [$gate findITerm Y] connect $gated_net
    lappend gate_pins [list $gate $flop $next_net $free_net]
    puts "ECO: [$gate getName] ([$gate_master getName]) drives [$flop getName]/D from [$next_net getName] and [$free_net getName]"
}

# Place each gate on filler sites, at least one site clear of any logic cell on either side. A cell legalized
# against a flop in an earlier ECO on this layout took the flop's scan-enable access point (DRT-1231).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clearance [expr {$::env(ECO_GATE_CLEARANCE_SITES) * $site_width}]
set search [expr {round($::env(ECO_GATE_SEARCH_UM) * $dbu)}]
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# Index the cells of each row once
set cells_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend cells_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set placed {}
foreach entry $gate_pins {
    lassign $entry gate flop next_net free_net
    set targets [list [pin_centre [$flop findITerm D]] [pin_centre [net_driver_pin $next_net]] \
        [pin_centre [net_driver_pin $free_net]]]
    lassign [pin_centre [$flop findITerm D]] flop_x flop_y
    set width [$gate_master getWidth]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {abs([$row_box yMin] - $flop_y) > $search} {
            continue
        }
        set cells [lsort -integer -index 0 [expr {[dict exists $cells_by_row [$row_box yMin]] ? [dict get $cells_by_row [$row_box yMin]] : {}}]]
        # Walk the row's gaps between logic cells, where fillers stand
        set left [$row_box xMin]
        foreach cell [concat $cells [list [list [$row_box xMax] [$row_box xMax] ""]]] {
            lassign $cell cell_left cell_right inst
            if {$inst ne "" && [[$inst getMaster] isFiller]} {
                continue
            }
            set gap_left [expr {$left + $clearance}]
            set gap_right [expr {$cell_left - $clearance - $width}]
            for {set x $gap_left} {$x <= $gap_right} {incr x $site_width} {
                set cost 0
                foreach target $targets {
                    lassign $target tx ty
                    set cost [expr {$cost + abs($x + $width / 2 - $tx) + abs([$row_box yMin] + [$gate_master getHeight] / 2 - $ty)}]
                }
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $row]
                }
            }
            set left [expr {max($left, $cell_right)}]
        }
    }
    if {$best eq ""} {
        utl::error FLW 931 "No filler sites within $::env(ECO_GATE_SEARCH_UM) um of [$flop getName] fit [$gate getName]."
    }
    lassign $best cost x row
    set y [[$row getBBox] yMin]
    # Remove the fillers under the gate
    set gate_box [list $x $y [expr {$x + $width}] [expr {$y + [$gate_master getHeight]}]]
    foreach cell [dict get $cells_by_row $y] {
        lassign $cell cell_left cell_right inst
        if {[[$inst getMaster] isFiller] && $cell_right > $x && $cell_left < $x + $width} {
            puts "ECO: filler [$inst getName] ([[$inst getMaster] getName]) removed under [$gate getName]"
            odb::dbInst_destroy $inst
        }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict lappend cells_by_row $y [list $x [expr {$x + $width}] $gate]
    puts [format "ECO: %s placed at (%.3f, %.3f) in %s, %.2f um of pin distance" [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$row getName] [expr {double($cost) / $dbu}]]
    lappend placed $gate
}

# Fill the gaps left beside the gates
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Drop the wires of every net whose pins changed
set changed {}
foreach entry $gate_pins {
    lassign $entry gate flop next_net free_net
    foreach net [list $next_net $free_net] {
        odb::dbWire_destroy [$net getWire]
        lappend changed [$net getName]
    }
    lappend changed [[[$gate findITerm Y] getNet] getName]
}
puts "ECO: [llength $changed] nets to route: [join [lsort $changed] {, }]"

# Time the new endpoints on placement estimates at each corner. A repair would be made here, at these four data pins
# alone, but the paths through the gates keep a wide margin.
estimate_parasitics -placement
foreach entry $gate_pins {
    lassign $entry gate flop next_net free_net
    set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name == D"]
    foreach corner {slow fast} {
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
        puts [format "ECO: %s/D at %s: setup slack %.1f ps, hold slack %.1f ps" [$flop getName] $corner $setup $hold]
        if {$setup < 0 || $hold < 0} {
            utl::error FLW 936 "[$flop getName]/D misses timing at $corner after the ECO."
        }
    }
}

# Check pin access of each new gate and of the cells beside it, in its row and the rows above and below. A cell
# legalized against a flop in an earlier ECO on this layout took the flop's scan-enable access point (DRT-1231).
pin_access
set checked 0
foreach gate $placed {
    set box [$gate getBBox]
    set reach [expr {2 * $site_width}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMax] < [$box xMin] - $reach || [$inst_box xMin] > [$box xMax] + $reach
            || [$inst_box yMax] < [$box yMin] - $height || [$inst_box yMin] > [$box yMax] + $height} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                continue
            }
            if {![llength [$iterm getPrefAccessPoints]]} {
                utl::error FLW 932 "Pin [$inst getName]/[[$iterm getMTerm] getName] beside [$gate getName] has no access point."
            }
            incr checked
        }
    }
}
puts "ECO: $checked pins of the new gates and their neighbours have access points"

# Write the placed ECO for the router
orfs_write_db $::env(ECO_PLACED_ODB)
