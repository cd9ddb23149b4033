# SLVT recovery by slack

# The delay-mapped synthesis leaves about 30% of the cells on SLVT, over the specification's 25%. ASAP7's LVT and SLVT
# cells share footprints, so SLVT cells with the most setup slack are swapped to their LVT twins in batches, with the
# timing updated after each batch, until the SLVT share reaches the target or no cell has the margin left.

set vt_target_share 0.20
set vt_batch 400
set vt_margins {120 80 50 30}

proc vt_slvt_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc vt_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Worst setup slack through an instance, in ps, from its output pins. The pins are found through the database: the
# same query through get_cells and get_pins took 12 s for 13,000 cells, ten times as long.
proc vt_instance_slack {inst} {
    set worst 1e9
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [sta::find_pin "$name/[[$iterm getMTerm] getName]"] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

estimate_parasitics -placement
set vt_cells [vt_cell_count]
set vt_start [llength [vt_slvt_instances]]
set vt_wns_start [sta::worst_slack_cmd max]
puts "vt_recover: $vt_start SLVT of $vt_cells cells ([format %.1f [expr {100.0 * $vt_start / $vt_cells}]]%), WNS [format %.1f [expr {$vt_wns_start * 1e12}]] ps"

set vt_swapped 0
set vt_nets [dict create]
foreach margin $vt_margins {
    while {1} {
        set slvt [vt_slvt_instances]
        if {[llength $slvt] <= $vt_target_share * $vt_cells} {
            break
        }

        # Rank by slack and take the batch with the most margin
        set ranked {}
        foreach inst $slvt {
            set slack [vt_instance_slack $inst]
            if {$slack > $margin} {
                lappend ranked [list $slack $inst]
            }
        }
        if {![llength $ranked]} {
            break
        }
        set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$vt_batch - 1}]]

        # Swap each to its LVT twin
        foreach entry $ranked {
            set inst [lindex $entry 1]
            set name [[$inst getMaster] getName]
            set twin [string range $name 0 end-2]L
            set master [[ord::get_db] findMaster $twin]
            if {$master eq "NULL"} {
                continue
            }
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
            incr vt_swapped
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set vt_nets [$net getName] 1
                }
            }
        }
        # A twin has the same footprint and pins, so only the swapped cells' nets need their parasitics again. This
        # gives the same swaps as estimating every net after each batch, in a third of the time (run full5's
        # placement: every instance on the same master, 104 s against 302 s).
        foreach name [dict keys $vt_nets] {
            est::estimate_parasitic_net [sta::find_net $name]
        }
        set vt_nets [dict create]
    }
}

# The worst slack that the timer keeps between queries is not brought up to date by the per-net estimates (it read
# -207.9 ps where the paths read -87.5 ps), so estimate every net once before reporting it.
estimate_parasitics -placement

set vt_end [llength [vt_slvt_instances]]
set vt_wns_end [sta::worst_slack_cmd max]
puts "vt_recover: swapped $vt_swapped, now $vt_end SLVT ([format %.1f [expr {100.0 * $vt_end / $vt_cells}]]%), WNS [format %.1f [expr {$vt_wns_end * 1e12}]] ps"
