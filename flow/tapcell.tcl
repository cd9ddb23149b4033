# Tap cells

# Cut the rows around each macro by its halo, drop any remnant shorter than 14 um, and tap every 25 um, inside the kit's
# 30 um rule. The floorplan leaves no channel that narrow, so the row limit only guards against a bad macro position.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14.0

# Move taps out of the pin mouths
# The detailed placer keeps every cell out of a partial blockage, and a fixed tap inside one fails its placement check.
# A tap that lands in a mouth moves along its row to the nearer side of the mouth, at most 4.4 um, which keeps every
# cell inside the 30 um rule.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
        continue
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
        set mouth [$blockage getBBox]
        if {[$blockage isSoft] || [$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} {
            continue
        }
        if {[$box xMax] <= [$mouth xMin] || [$box xMin] >= [$mouth xMax] || [$box yMax] <= [$mouth yMin] || [$box yMin] >= [$mouth yMax]} {
            continue
        }
        set west [expr {[$mouth xMin] - [$box getDX]}]
        set west [expr {$west - ($west - [$box xMin]) % $site_width}]
        set east [expr {[$mouth xMax] + (($site_width - ([$mouth xMax] - [$box xMin]) % $site_width) % $site_width)}]
        set target [expr {[$box xMin] - $west <= $east - [$box xMin] ? $west : $east}]
        $inst setPlacementStatus PLACED
        $inst setLocation $target [$box yMin]
        $inst setPlacementStatus LOCKED
        incr moved
        break
    }
}
puts "Tap cells moved out of pin mouths: $moved"
