# Clock pin slew

# Sign-off limits the slew at every register clock pin to 60 ps at TT, a corner that the flow does not load. In run
# full3 one pin read 60.5 ps at TT and 72.3 ps at SS, at the far end of a leaf net that also clocked an SRAM. At SS the
# two corners' ratio there was 1.19. upsize_clock_drivers gives the driver of each clock net with a pin over the target
# the next larger buffer, once: after the tree on placement estimates, and in the ECO on extracted parasitics.
# Times are in the session's unit, ps.

# Register and macro clock pins whose slew at the worst loaded corner is over the target
proc clock_slew_violators {target} {
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $target} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc upsize_clock_drivers {target} {
    set next {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set drivers [dict create]
    foreach name [clock_slew_violators $target] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            puts "Clock slew: $name is no single pin, left alone"
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            puts "Clock slew: $name on [$net getName] has no cell driver, left alone"
            continue
        }
        dict lappend drivers [$driver getName] $name
    }
    set count 0
    dict for {name pins} $drivers {
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![dict exists $next $master]} {
            puts "Clock slew: $name ($master) has no larger buffer here, [llength $pins] pins stay over $target ps"
            continue
        }
        replace_cell [get_cells $name] [dict get $next $master]
        incr count
        puts "Clock slew: $name from $master to [dict get $next $master], for [llength $pins] pins over $target ps"
    }
    return $count
}
