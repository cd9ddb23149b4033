# Outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Release 2.0's outline was frozen with the RTL at commit d5c053c: 56% starting utilization of that netlist, 3:2, with a
# margin of 2.16 um all round (8 rows and 45 M4 tracks). The compact derivative's comes from 65% of the same netlist.
# Each is held as numbers in the flow settings, so that a change of a synthesis setting cannot move it.
set ::env(CORE_AREA) $::env(OUTLINE_CORE_AREA)
set ::env(DIE_AREA) $::env(OUTLINE_DIE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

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

# Report the starting utilization of this netlist in the frozen core
lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Outline: core %.3f x %.3f um, die %s" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $::env(DIE_AREA)]
puts [format "Outline: cells %.1f um2 with scan flops, macros %.1f um2, %.2f%% of the core" \
    $cell_area $macro_area $utilization]
