# Outline from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add up cells and macros, each flop at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFH$drive$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for 56% starting utilization
set utilization 0.56
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# Keep the die 3:2 with a margin all round that is a whole number of rows and of M4 tracks (0.27 and 0.048 um), so the
# south SRAM row sits on both grids. Solving (1.5 h + margin) h = core_area gives the core height h.
set margin 2.16
set row_height 0.27
set site_width 0.054
set height [expr {(-$margin + sqrt($margin * $margin + 6.0 * $core_area)) / 3.0}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {1.5 * ($height + 2 * $margin) - 2 * $margin}]
set width [expr {round($width / $site_width) * $site_width}]

# Check the mid band between the two slice SRAM rows
set slice_height [expr {double([[$db findMaster fakeram_256x64] getHeight]) / $dbu}]
set mid_band [expr {$height - 2 * $slice_height}]
if {$mid_band < 12.0} {
    utl::error FLW 901 "The core is $height um high, which leaves a mid band of $mid_band um between the slice SRAM rows."
}

set core_right [expr {$margin + $width}]
set core_top [expr {$margin + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_right + $margin}] [expr {$core_top + $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, core %.1f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um, mid band %.2f um, die %s" $width $height $mid_band $::env(DIE_AREA)]
