# Scan chain stitch by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Order flops as a U: up the west half of their band in a serpentine, then down the east half
proc serpentine {flops upward} {
    set strip_height 2160
    set strips {}
    foreach flop $flops {
        dict lappend strips [expr {[lindex $flop 2] / $strip_height}] $flop
    }
    set keys [lsort -integer [dict keys $strips]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc order_chain {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    return [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] [serpentine [lrange $by_x $half end] 0]]
}

# The single load or driver of a port, if it is a buffer that placement put there
proc port_buffer {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] == ($direction eq "input")} {
            return $inst
        }
    }
    return ""
}

# Remove a tie cell whose net has no load left
proc remove_unused_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_core clk_cfg}} {
        utl::error FLW 907 "Scan flop [$inst getName] is clocked from '$root', not clk_core or clk_cfg."
    }
    set box [$inst getBBox]
    dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split clk_core into chains 0 to 7 by vertical bands, and give clk_cfg chain 8
set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set band [expr {int(ceil([llength $core_flops] / 8.0))}]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend chains [order_chain [lrange $core_flops [expr {$chain * $band}] [expr {($chain + 1) * $band - 1}]]]
}
lappend chains [order_chain [dict get $domains clk_cfg]]

# Stitch each chain from scan_in to scan_out, and list every chain in order for the shift test
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$port_buffer_master eq "NULL"} {
    utl::error FLW 911 "No master BUFx2_ASAP7_75t_L for the scan output buffers."
}
set core [$block getCoreArea]
set chain 0
set manifest [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
foreach flops $chains {
    set flops [lmap flop $flops {lindex $flop 0}]
    if {![llength $flops]} {
        utl::error FLW 908 "Scan chain $chain is empty."
    }

    # End on anything but a synchronizer's first stage
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0 && [regexp {(^|[./])stage1(\$|$)} [[lindex $flops $index] getName]]} {incr index -1} {}
    if {$index < 0} {
        utl::error FLW 909 "Scan chain $chain holds only synchronizer first stages."
    }
    if {$index != $last} {
        set moved [lindex $flops $index]
        set flops [linsert [lreplace $flops $index $index] end $moved]
    }

    # Scan input port, past its buffer if it has one
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set buffer [port_buffer $net input]
    if {$buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
    }

    # Chain the flops
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # Scan output port, through its buffer if it has one, in place of the tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set buffer [expr {$port_net eq "NULL" ? "" : [port_buffer $port_net output]}]
    if {$buffer ne ""} {
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        # No buffer at the port: add one beside it, so that the flop drives no port directly. Detailed placement
        # legalizes it.
        set old $port_net
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
        set buffered [odb::dbNet_create $block "scan_out_port_$chain"]
        $scan_out disconnect
        $scan_out connect $buffered
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [$scan_out getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Scan chain $chain: added port buffer [$buffer getName]"
    }
    remove_unused_tie $old

    set domain [expr {$chain == 8 ? "clk_cfg" : "clk_core"}]
    puts "Scan chain $chain: [llength $flops] flops on $domain, ending on [[lindex $flops end] getName]"
    set position 0
    foreach flop $flops {
        puts $manifest "$chain $domain $position [$flop getName]"
        incr position
    }
    incr chain
}
close $manifest

# Connect the supplies of the buffers that placement added
global_connect
