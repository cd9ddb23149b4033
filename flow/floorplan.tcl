# Macro and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set track_pitch 0.048

# Find the SRAMs by master
set slices {}
set weights {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend slices [$inst getName] }
        fakeram7_128x64 { lappend weights [$inst getName] }
    }
}
if {[llength $slices] != 4 || [llength $weights] != 1} {
    utl::error FLW 902 "Expected four fakeram_256x64 and one fakeram7_128x64, found [llength $slices] and [llength $weights]."
}
set slices [lsort -dictionary $slices]
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set weight_master [[$block findInst [lindex $weights 0]] getMaster]
set weight_width [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]

# Snap a coordinate down onto a grid
proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Place a macro, which place_macro then moves up onto the M4 tracks that carry its pins
proc place_on_grid {name x y orientation} {
    set block [ord::get_db_block]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [[$block findInst $name] getBBox]
    set core [$block getCoreArea]
    if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        utl::error FLW 910 "Macro $name does not fit between the core's south and north edges."
    }
}

# Slice SRAMs as a 2x2 block on the west side
# Column A stands on the west core edge, mirrored so that its pins face east. Column B stands one spine width further
# east with its pins facing west, so both pin edges face the window logic in the spine. The rows are flush with the
# south and north core edges, and the mid band between them holds the sl_ and vi_ pins. The north row is asked one
# track low, so that the snap onto its tracks leaves it flush with the core edge.
set spine_width $::env(FLOORPLAN_SPINE)
set column_a $core_left
set column_b [snap_down [expr {$core_left + $slice_width + $spine_width}] $core_left $site_width]
set south_row $core_bottom
set north_row [expr {$core_top - $slice_height - $track_pitch}]
place_on_grid [lindex $slices 0] $column_a $south_row MY
place_on_grid [lindex $slices 1] $column_a $north_row R180
place_on_grid [lindex $slices 2] $column_b $south_row R0
place_on_grid [lindex $slices 3] $column_b $north_row MX

# Weight SRAM east at mid-height, pins facing west to the lanes
# The strip east of it holds the accumulator and result registers next to the res_ pins, and is kept wider than 14 um so
# that its rows get taps.
set result_strip $::env(FLOORPLAN_RESULT_STRIP)
set weight_x [snap_down [expr {$core_right - $result_strip - $weight_width}] $core_left $site_width]
set weight_y [expr {$core_bottom + ($core_top - $core_bottom - $weight_height) / 2}]
place_on_grid [lindex $weights 0] $weight_x $weight_y R0

# Pin mouths in front of each SRAM
# Past the halo, a soft blockage keeps a strip clear of logic in global placement, so that the hold buffers of the SRAM
# inputs can be placed there later. A partial blockage beyond it holds global placement to half density there, and the
# detailed placer then moves every cell out of it (run r2s has none in any mouth), so that the mouth leaves its routing
# tracks to the 140 pins of the SRAM.
set halo $::env(MACRO_ROWS_HALO_X)
set hold_strip $::env(FLOORPLAN_HOLD_STRIP)
set mouth_depth $::env(FLOORPLAN_MOUTH_DEPTH)
set mouth_density $::env(FLOORPLAN_MOUTH_DENSITY)
foreach name [concat $slices $weights] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set bottom [expr {double([$box yMin]) / $dbu - $halo}]
    set top [expr {double([$box yMax]) / $dbu + $halo}]
    set pin_x [expr {double([[[$inst findITerm clk] getBBox] xMin]) / $dbu}]
    if {abs($pin_x - $left) < abs($pin_x - $right)} {
        set hold_span [list [expr {$left - $halo - $hold_strip}] [expr {$left - $halo}]]
        set mouth_span [list [expr {$left - $halo - $hold_strip - $mouth_depth}] [expr {$left - $halo - $hold_strip}]]
    } else {
        set hold_span [list [expr {$right + $halo}] [expr {$right + $halo + $hold_strip}]]
        set mouth_span [list [expr {$right + $halo + $hold_strip}] [expr {$right + $halo + $hold_strip + $mouth_depth}]]
    }
    set hold [odb::dbBlockage_create $block [expr {round([lindex $hold_span 0] * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round([lindex $hold_span 1] * $dbu)}] [expr {round($top * $dbu)}]]
    $hold setSoft
    set mouth [odb::dbBlockage_create $block [expr {round([lindex $mouth_span 0] * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round([lindex $mouth_span 1] * $dbu)}] [expr {round($top * $dbu)}]]
    $mouth setMaxDensity $mouth_density
    puts "Macro $name at ([format %.3f $left], [format %.3f [expr {$bottom + $halo}]]) [$inst getOrient], pins at x [format %.3f $pin_x]"
}

# Spread ports evenly along part of a die edge, each on a routing track
proc spread_pins {names side layer from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [expr {$from + ($index + 0.5) * $step}]
        set position [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
        switch $side {
            west {
                set location [list [expr {double([$die xMin]) / $dbu}] $position]
                set size {0.24 0.024}
            }
            east {
                set location [list [expr {double([$die xMax]) / $dbu}] $position]
                set size {0.24 0.024}
            }
            south {
                set location [list $position [expr {double([$die yMin]) / $dbu}]]
                set size {0.024 0.24}
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Collect port names by pattern, buses in bit order
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

# Slice load and voxel issue on the west edge, in the mid band
set band_bottom [expr {$core_bottom + $slice_height + 1.0}]
set band_top [expr {$core_top - $slice_height - 1.0}]
spread_pins [concat [port_names sl_*] [port_names vi_*]] west M4 $band_bottom $band_top

# Results on the east edge
spread_pins [port_names res_*] east M4 [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# Configuration, clocks, resets and scan on the south edge, east of the slice SRAMs
set south_start [expr {$column_b + $slice_width + $halo + 2.0}]
set south_pins [concat [port_names scan_in*] scan_en [port_names cfg_req cfg_write cfg_addr* cfg_wdata*] \
    rst_cfg_n clk_cfg clk_core rst_core_n [port_names cfg_ack cfg_rdata*] [port_names scan_out*]]
spread_pins $south_pins south M5 $south_start [expr {$core_right - 1.0}]

# Every port must have a planned side
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
        utl::error FLW 903 "Port [$bterm getName] has no planned side."
    }
}
