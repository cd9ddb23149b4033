# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
file mkdir $::env(REPORTS_DIR)

# Read the routed design and sign-off's parasitics at each corner
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# ECO_SPEF_SLOW and ECO_SPEF_FAST may name sign-off's own extraction at SS and FF; ECO_SPEF serves both otherwise.
set spef_slow [expr {[info exists ::env(ECO_SPEF_SLOW)] && $::env(ECO_SPEF_SLOW) ne "" ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF)}]
set spef_fast [expr {[info exists ::env(ECO_SPEF_FAST)] && $::env(ECO_SPEF_FAST) ne "" ? $::env(ECO_SPEF_FAST) : $::env(ECO_SPEF)}]
puts "ECO: parasitics $spef_slow at SS, $spef_fast at FF"
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -max
report_worst_slack -min
report_tns

# Record each net's pins and their places, to find the nets that the repair touches
set block [ord::get_db_block]
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}

# ECO_ROUTE = all builds the power grid again from flow/pdn.tcl, so that a change of the grid reaches the routed
# database (pdngen -ripup removes the old one), and routes every signal again below, around the new straps. ECO_ROUTE =
# touched keeps the grid and every wire whose net the ECO leaves alone, so that the extracted timing of the rest holds.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "all"}]
if {$route_mode ni {all touched}} {
    utl::error FLW 922 "ECO_ROUTE is '$route_mode'; it must be all or touched."
}
puts "ECO: route mode $route_mode"
if {$route_mode eq "all"} {
    source $::env(PDN_TCL)
    pdngen -ripup
    pdngen

    # Rebuilding the grid drops every annotated parasitic, and the repairs below would then time the design without
    # wires: in run r22 the branch balance saw an ungated mean of 172.8 ps in place of 239.9 and sized leaves down.
    # Read sign-off's extraction again.
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
}

# Every netlist edit from here on is tracked by the incremental global router
global_route -start_incremental

# Drop the placement blockages, which were only for the placer, so that fill closes every row's wells
remove_fillers
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Buffer each scan output that the stitch left on a flop
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set scan_buffers 0
for {set index 0} {$index < 9} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set driver [net_driver $net]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $loads == 0} {
        continue
    }
    # The port keeps its net, which may carry the port's name: the netlist writer merges a net of that name with the
    # port, so the flop and the other loads move to a new net, and the buffer alone drives the port's net. Moving the
    # port instead gave a loop and two drivers on scan_out[3] and [4] in the netlist of run full1_eco2.
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set inner [odb::dbNet_create $block "scan_out_inner_$index"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: buffered scan_out\[$index\] with [$buffer getName]"
    incr scan_buffers
}
# Split each net whose loads see slew above the limit less the margin, at either corner, with the extracted parasitics.
# repair_design judges slew by its own wire estimates, and saw 1 of the 16 pins that sign-off put over 320 ps in run
# full1: a 40-load net of 75 fF whose far pins slewed 362 ps at FF. Each 15 um cluster of loads away from the driver
# gets a buffer of its own at its centre.
proc slew_violators {limit_ps} {
    set pins [dict create]
    set_max_transition $limit_ps [current_design]
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -corner $corner
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
            if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
                dict set pins $name 1
            }
        }
    }
    return [dict keys $pins]
}
proc split_slew_nets {limit_ps restore_ps} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach name [slew_violators $limit_ps] {
        set pin [get_pins -quiet $name]
        if {![llength $pin] && [llength [get_ports -quiet $name]]} {
            puts "ECO: slew at port $name is left to the port buffers"
            continue
        }
        if {[llength $pin] != 1} {
            utl::error FLW 920 "Slew violator $name matches [llength $pin] pins."
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] eq "CLOCK"} {
            utl::error FLW 921 "Slew violator $name is on clock net [$net getName]."
        }
        dict set nets [$net getName] $net
    }
    set_max_transition $restore_ps [current_design]
    set count 0
    foreach {name net} $nets {
        set driver_bin ""
        set clusters [dict create]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set bin "[expr {$x / (15 * $dbu)}] [expr {$y / (15 * $dbu)}]"
            if {[$iterm isOutputSignal]} {
                set driver_bin $bin
            } elseif {[$iterm isInputSignal]} {
                dict lappend clusters $bin [list $iterm $x $y]
            }
        }
        foreach {bin loads} $clusters {
            if {$bin eq $driver_bin} {
                continue
            }
            set sx 0; set sy 0; set pins {}
            foreach load $loads {
                lassign $load iterm x y
                set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
            set n [llength $loads]
            set cell [expr {$n > 12 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
            set location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
            incr count
            insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
                -buffer_name eco_slew_$count -net_name eco_slew_net_$count
            puts "ECO: eco_slew_$count drives $n loads of [$net getName] from $location"
        }
    }
    return $count
}

# The cells' max_transition and sign-off's slew limit, in ps
set slew_limit 320

# Pass the routed database on unchanged when sign-off's extraction shows nothing to repair. Repairing to margins on
# a clean layout only costs a new route: in run full4 five hold buffers for a hold slack of +6.4 ps took the router
# four passes and 53 minutes (294, 290, 290, then 0 violations).
source $::env(CLOCK_SLEW_TCL)
source $::env(BRANCH_ECO_TCL)
set violations [list setup [expr {[sta::worst_slack_cmd max] < 0}] hold [expr {[sta::worst_slack_cmd min] < 0}] \
    slew [llength [slew_violators $slew_limit]] clock_slew [llength [clock_slew_violators $::env(ECO_CLOCK_SLEW_TARGET)]] \
    scan_out $scan_buffers branch [llength [unbalanced_branches $::env(BRANCH_ECO_THRESHOLD)]]]
puts "ECO: violations $violations"
if {[lsearch -exact -not [lmap {name count} $violations {set count}] 0] < 0} {
    puts "ECO: nothing to repair, so the routed database passes on unchanged"
    file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
    exit
}
# Balance the clock branches first, so that the repairs below see the clock arrivals that the layout will have
puts "ECO: [balance_routed_branches $::env(BRANCH_ECO_THRESHOLD) $::env(BRANCH_ECO_SLEW_LIMIT) $::env(BRANCH_ECO_ROUNDS)] clock cells resized for clock branch balance"
set split [split_slew_nets [expr {$slew_limit * (100 - $::env(SLEW_MARGIN)) / 100.0}] $slew_limit]
puts "ECO: $split buffers split the nets over the slew target"
puts "ECO: [upsize_clock_drivers $::env(ECO_CLOCK_SLEW_TARGET)] clock drivers upsized for clock pin slew"
global_connect

# Repair slew, setup and hold, then legalize the new and resized cells
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
repair_timing_helper
source $::env(PORT_HOLD_TCL)
# The ECO times the layout on its own extraction, so paths from ports take the ECO's hold margin
hold_port_paths $::env(HOLD_SLACK_MARGIN) 100 BUFx2_ASAP7_75t_R {}

# Legalize with every unchanged cell locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
        && [dict get $placed_before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
        incr moved
    }
}
puts "ECO: [llength $locked] cells locked, $moved cells new, resized or moved"

# Drop the wires of every net whose pins changed or moved, and route them again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "ECO: $touched nets touched"

# A new, resized or moved cell brings pins and obstructions where untouched nets ran on M1 and M2. In run r2r the
# router left three shorts between such wires and the pins of resized clock cells, each on a net whose wire the ECO had
# kept, and did not clear them in 58 passes. Drop the wires of every net whose M1 or M2 routing guide overlaps a
# changed cell as well, so that the router routes them again around the new pins along their guides.
set changed_boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc boxes_by_gcell {boxes size} {
    set index [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set gx [expr {$x0 / $size}]} {$gx <= $x1 / $size} {incr gx} {
            for {set gy [expr {$y0 / $size}]} {$gy <= $y1 / $size} {incr gy} {
                dict lappend index "$gx $gy" $box
            }
        }
    }
    return $index
}
proc guide_overlaps {guide index size} {
    set b [$guide getBox]
    set x0 [$b xMin]; set y0 [$b yMin]; set x1 [$b xMax]; set y1 [$b yMax]
    for {set gx [expr {$x0 / $size}]} {$gx <= $x1 / $size} {incr gx} {
        for {set gy [expr {$y0 / $size}]} {$gy <= $y1 / $size} {incr gy} {
            if {![dict exists $index "$gx $gy"]} {
                continue
            }
            foreach box [dict get $index "$gx $gy"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
                    return 1
                }
            }
        }
    }
    return 0
}
set bin_size [expr {2 * [$block getDbUnitsPerMicron]}]
set changed_index [boxes_by_gcell $changed_boxes $bin_size]
set neighbours 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] in {M1 M2} && [guide_overlaps $guide $changed_index $bin_size]} {
            odb::dbWire_destroy $wire
            incr neighbours
            break
        }
    }
}
puts "ECO: wires of $neighbours more nets dropped, whose M1 or M2 guides overlap the [llength $changed_boxes] changed cells"

# Pass the routed database on as it is when the repairs leave every cell and net alone
if {$touched == 0 && $moved == 0} {
    puts "ECO: nothing to change, so the routed database passes on unchanged"
    file copy -force $::env(ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_final.sdc
    exit
}
# The rebuilt grid can leave a few global-routing cells over capacity, where the new straps stand on the old routes;
# the detailed router, which routes every signal again, resolves them.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Routing only the touched nets stopped with DRT-1231 (a pin of an untouched net without an access point) after the
# router had swept the whole block twice (run full1_eco). With ECO_ROUTE = all, every signal wire is dropped and routed
# again along the global routing guides, which the router sweeps in about the same time.
if {$route_mode eq "all"} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: wires of $destroyed nets dropped, to route again along the guides"
}
# A routed neighbour can leave a pin of an untouched net without an access point (DRT-1231; run full3_eco, on a scan
# enable pin). The router names the pin in the log that make's run target writes: drop that net's wire as well, and
# route again, up to three times.
proc eco_detailed_route {} {
    set log_file [file join $::env(LOG_DIR) eco.log]
    for {set attempt 1} {1} {incr attempt} {
        file delete -force $::env(REPORTS_DIR)/eco_route_drc.rpt
        if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1} message]} {
            return
        }
        if {$attempt > 3 || ![string match *DRT-1231* $message] || ![file exists $log_file]} {
            error $message
        }
        set stream [open $log_file]
        set text [read $stream]
        close $stream
        set block [ord::get_db_block]
        set dropped 0
        foreach {match name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            # The router prints the database's names, whose instance part may hold a '/'
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO: DRT-1231 names $name, whose instance is not in the database"
            }
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            set net [$iterm getNet]
            set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr dropped
                puts "ECO: DRT-1231 on $name: wire of [$net getName] dropped, to route again"
            }
        }
        if {!$dropped} {
            error $message
        }
    }
}
# The router's own report of what it left: each marker is a 'violation type:' line, followed by the nets and cells at it
proc route_markers {} {
    set path $::env(REPORTS_DIR)/eco_route_drc.rpt
    if {![file exists $path]} {
        error "ECO: the router wrote no report $path"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set count [regexp -all -line {^violation type:} $text]
    set nets [dict create]
    foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        # The router prints the database's names, which hold the netlist's backslashes: split on blanks, not as a list
        foreach source [regexp -all -inline {\S+} $sources] {
            dict set nets $source 1
        }
    }
    if {[regexp -all -line {^\s*srcs:} $text] != $count} {
        error "ECO: $path has $count markers but a different number of source lines"
    }
    return [list $count [dict keys $nets]]
}
# Route, and while the router leaves markers, drop the wires of the signal nets at them and of the nets on the cells
# at them, and route again, up to two more times. The ECO fails on any marker that is left: sign-off's deck runs in
# windows and would not see every one.
proc eco_route_clean {} {
    set block [ord::get_db_block]
    for {set round 0} {1} {incr round} {
        eco_detailed_route
        lassign [route_markers] count sources
        puts "ECO: route round $round leaves $count router markers"
        if {$count == 0} {
            return
        }
        if {$round >= 2} {
            utl::error FLW 923 "The ECO's detailed route leaves $count markers in eco_route_drc.rpt after [expr {$round + 1}] routes."
        }
        set nets {}
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet [string map {\\ {}} $name]]
                if {$net eq "NULL"} {
                    set net [$block findNet $name]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 924 "Router marker source $source is not a net of the database."
                }
                lappend nets $net
            } elseif {[regexp {^inst:(.*)$} $source -> name]} {
                set inst [$block findInst [string map {\\ {}} $name]]
                if {$inst eq "NULL"} {
                    set inst [$block findInst $name]
                }
                if {$inst eq "NULL"} {
                    utl::error FLW 925 "Router marker source $source is not a cell of the database."
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL"} {
                        lappend nets [$iterm getNet]
                    }
                }
            } else {
                utl::error FLW 926 "Router marker source '$source' is neither a net nor a cell."
            }
        }
        set dropped 0
        foreach net [lsort -unique $nets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr dropped
            }
        }
        puts "ECO: wires of $dropped nets at the markers dropped, to route again"
        if {$dropped == 0} {
            utl::error FLW 927 "The ECO's detailed route leaves $count markers on nets that it cannot route again."
        }
    }
}
eco_route_clean

# Repair antennas that the new wires break
if {[check_antennas]} {
    repair_antennas
    eco_route_clean
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the result where the final report of this variant starts
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
