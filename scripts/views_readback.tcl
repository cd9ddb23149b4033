# Read-back of the hand-off views

source $::env(PROJECT_ROOT)/scripts/views_common.tcl
set view_dir $::env(VIEW_DIR)
set check $::env(VIEW_CHECK)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set failures 0

# Remove the verdict of an earlier read-back
if {$check ni {lef liberty netlist}} {
    puts "views_readback: FAIL, VIEW_CHECK must be lef, liberty or netlist, not '$check'"
    exit 1
}
set readback [dict get [dict create lef lef liberty liberty_$corner netlist netlist_${mode}_$corner] $check]
file mkdir $view_dir/check
file delete $view_dir/check/readback_$readback.txt

proc fail {message} {
    puts "views_readback: FAIL, $message"
    incr ::failures
}

proc need_file {path} {
    if {![file exists $path]} {
        puts "views_readback: FAIL, $path does not exist"
        exit 1
    }
    return $path
}

# Print a report of the timer and keep its text
proc keep_report {args} {
    sta::redirect_string_begin
    {*}$args
    set text [sta::redirect_string_end]
    puts -nonewline $text
    return $text
}

# Signal ports of the Liberty cell as {name direction}, bus bits one by one
proc liberty_ports {cell} {
    set ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} {
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                lappend ports [list [$member name] [get_property $member direction]]
            }
            $members finish
        } else {
            lappend ports [list [$port name] [get_property $port direction]]
        }
    }
    $iterator finish
    return [lsort -index 0 $ports]
}

# Side of the die edge that a box touches
proc box_side {box width height} {
    if {[$box xMin] == 0} {
        return west
    } elseif {[$box xMax] == $width} {
        return east
    } elseif {[$box yMin] == 0} {
        return south
    } elseif {[$box yMax] == $height} {
        return north
    }
    return inside
}

# Planned side and layer of each port
set pin_plan {
    {sl_* west M4} {vi_* west M4} {res_* east M4}
    {cfg_* south M5} {clk_* south M5} {rst_* south M5} {scan_* south M5}
}

proc planned_pin {name} {
    foreach entry $::pin_plan {
        lassign $entry pattern side layer
        if {[string match $pattern $name]} {
            return [list $side $layer]
        }
    }
    return {}
}

# Check the text of a mode's constraints
# The parent reads the file as it stands, so it may source nothing, and every budget must be a plain number.
proc check_sdc_text {path mode} {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    foreach {pattern what} {
        {(^|\n)\s*(source|read_sdc|include)\s} "a source command"
        {/opt/signoff|sdc\.tcl|clock_arrival|at_mean_arrival} "a reference to the sign-off helper"
        {-reference_pin|get_pins} "a pin inside the block"
        {\$[A-Za-z_:]} "a Tcl variable"
    } {
        if {[regexp $pattern $text]} {
            fail "[file tail $path] contains $what"
        }
    }
    set clock_pattern {^create_clock -name (clk_core|clk_cfg) -period [0-9]+(\.[0-9]+)? \[get_ports \{(clk_core|clk_cfg)\}\]$}
    set delay_pattern {^set_(input|output)_delay -?[0-9]+(\.[0-9]+)? .* -(min|max) \[get_ports \{([^\}]+)\}\]$}
    set load_pattern {^set_load -pin_load [0-9]+(\.[0-9]+)? \[get_ports \{([^\}]+)\}\]$}
    set clocks {}
    set delays [dict create]
    set loads [dict create]
    foreach line [split $text \n] {
        if {[regexp $clock_pattern $line -> name - source] && $name eq $source} {
            lappend clocks $name
        } elseif {[regexp $delay_pattern $line -> direction - side port]} {
            dict set delays $direction $port $side 1
        } elseif {[regexp $load_pattern $line -> - port]} {
            dict set loads $port 1
        } elseif {[regexp {^(set_input_delay|set_output_delay|set_load|create_clock)} $line]} {
            fail "[file tail $path] has an unparsed line: $line"
        }
    }
    # The functional mode holds scan_en at 0. The shift mode leaves it free, so that its switching is timed.
    set case_found [regexp -line {^set_case_analysis ([01]) \[get_ports \{scan_en\}\]$} $text -> case_value]
    if {$mode eq "shift"} {
        if {$case_found} {
            fail "[file tail $path] holds scan_en at $case_value, where the shift mode leaves it free"
            set case_value "held at $case_value"
        } else {
            set case_value free
        }
    } elseif {!$case_found || $case_value != 0} {
        fail "[file tail $path] does not hold scan_en at 0"
    }
    if {[lsort $clocks] ne {clk_cfg clk_core}} {
        fail "[file tail $path] defines the clocks '$clocks' with a number, not clk_core and clk_cfg"
    }
    set missing 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $::view_clocks || $direction ni {input output}} {
            continue
        }
        set key [expr {$direction eq "input" ? "input" : "output"}]
        foreach side {max min} {
            if {![dict exists $delays $key $name $side]} {
                fail "[file tail $path] has no -$side $key delay on $name"
                incr missing
            }
        }
        if {$direction eq "output" && ![dict exists $loads $name]} {
            fail "[file tail $path] has no load on $name"
            incr missing
        }
    }
    set inputs [expr {[dict exists $delays input] ? [dict size [dict get $delays input]] : 0}]
    set outputs [expr {[dict exists $delays output] ? [dict size [dict get $delays output]] : 0}]
    puts "views_readback: [file tail $path]: clocks [lsort $clocks], $inputs inputs and $outputs outputs with delays,\
        [dict size $loads] loads, scan_en $case_value, $missing missing"
}

# Compare two port timing tables
proc compare_port_timing {expected_path actual_path tolerance} {
    set tables {}
    foreach path [list $expected_path $actual_path] {
        set stream [open $path r]
        gets $stream
        set rows [dict create]
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] interface direction check slack
            dict set rows "$interface $direction $check" $slack
        }
        close $stream
        lappend tables $rows
    }
    lassign $tables expected actual
    set worst 0.0
    dict for {key slack} $expected {
        if {![dict exists $actual $key]} {
            fail "[file tail $actual_path] has no row $key"
            continue
        }
        set other [dict get $actual $key]
        if {$slack eq "-" || $other eq "-"} {
            if {$slack ne $other} {
                fail "$key: slack $slack under the block's constraints, $other from the view"
            }
            continue
        }
        set difference [expr {abs($slack - $other)}]
        set worst [expr {max($worst, $difference)}]
        if {$difference > $tolerance} {
            fail "$key: slack $slack ps under the block's constraints, $other ps from the view"
        }
    }
    puts "views_readback: [file tail $actual_path] against [file tail $expected_path]: worst difference\
        [format %.3f $worst] ps, tolerance $tolerance ps"
}

# Compare the model's slack at every port with flat timing of the netlist
# A model that reads a port better than the netlist by more than the tolerance would let a parent pass a path that
# fails on the layout. Each interface's spread of the difference goes to a summary for the record.
proc compare_model_slacks {flat_path model_path summary_path tolerance} {
    set tables {}
    foreach path [list $flat_path $model_path] {
        set stream [open $path r]
        gets $stream
        set rows [dict create]
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] port interface direction setup hold
            dict set rows $port [list $interface $direction $setup $hold]
        }
        close $stream
        lappend tables $rows
    }
    lassign $tables flat model
    if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
        fail "[file tail $model_path] and [file tail $flat_path] list different ports"
    }
    set spread [dict create]
    set compared 0
    dict for {port row} $flat {
        if {![dict exists $model $port]} {
            continue
        }
        lassign $row interface direction
        foreach check {setup hold} index {2 3} {
            set flat_slack [lindex $row $index]
            set model_slack [lindex [dict get $model $port] $index]
            if {$flat_slack eq "-" || $model_slack eq "-"} {
                if {$flat_slack ne $model_slack} {
                    fail "$port $check: slack $flat_slack ps flat, $model_slack ps from the model"
                }
                continue
            }
            incr compared
            set pessimism [expr {$flat_slack - $model_slack}]
            if {$pessimism < -$tolerance} {
                fail "$port $check: the model reads [format %.2f $model_slack] ps, flat timing $flat_slack ps"
            }
            set key [list $interface $direction $check]
            if {![dict exists $spread $key]} {
                dict set spread $key [list 0 1e9 -1e9 1e9 1e9]
            }
            lassign [dict get $spread $key] count least most worst_flat worst_model
            dict set spread $key [list [incr count] [expr {min($least, $pessimism)}] [expr {max($most, $pessimism)}] \
                [expr {min($worst_flat, $flat_slack)}] [expr {min($worst_model, $model_slack)}]]
        }
    }
    set stream [open $summary_path w]
    puts $stream "interface\tdirection\tcheck\tports\tleast_ps\tmost_ps\tworst_flat_ps\tworst_model_ps"
    set least_all 1e9
    foreach entry $::view_interfaces {
        foreach direction {in out} {
            foreach check {setup hold} {
                set key [list [lindex $entry 0] $direction $check]
                if {![dict exists $spread $key]} {
                    continue
                }
                lassign [dict get $spread $key] count least most worst_flat worst_model
                set least_all [expr {min($least_all, $least)}]
                puts $stream [join [list {*}$key $count {*}[lmap value [list $least $most $worst_flat $worst_model] {
                    format %.2f $value }]] \t]
            }
        }
    }
    close $stream
    if {!$compared} {
        fail "no port has a slack to compare in [file tail $flat_path]"
    }
    puts "views_readback: [file tail $model_path] against [file tail $flat_path]: $compared slacks compared, the model\
        reads [format %.2f [expr {-$least_all}]] ps better than flat timing at most, tolerance $tolerance ps"
}

# Finish with the verdict of this read-back
proc finish {} {
    set name $::readback
    set stream [open $::view_dir/check/readback_$name.txt w]
    if {$::failures} {
        puts $stream "FAIL $name: $::failures failures"
        close $stream
        puts "views_readback: $name FAIL, $::failures failures"
        exit 1
    }
    puts $stream "PASS $name"
    close $stream
    puts "views_readback: $name PASS"
}

switch $check {
    lef {
        # Read the abstract with the technology
        set lef_path [need_file $view_dir/snowcap_mrf.lef]
        puts "views_readback: reading $lef_path with [file tail $::env(TECH_LEF)]"
        read_lef $::env(TECH_LEF)
        read_lef $lef_path
        set master [[ord::get_db] findMaster snowcap_mrf]
        if {$master eq "NULL"} {
            fail "$lef_path holds no macro snowcap_mrf"
            finish
        }
        set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
        set width [$master getWidth]
        set height [$master getHeight]

        # Read the layout in a database of its own
        set database [odb::dbDatabase_create]
        odb::read_db $database [need_file $::env(VIEW_ODB)]
        set block [[$database getChip] getBlock]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        if {$dbu != $lef_dbu || [$die dx] != $width || [$die dy] != $height} {
            fail "the abstract is [expr {double($width) / $lef_dbu}] x [expr {double($height) / $lef_dbu}] um, the die\
                [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
        }

        # Check each signal pin against the plan and the layout
        set lef_count [dict create]
        set layout_count [dict create]
        set lef_supply [dict create]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [box_side $box $width $height] [[$box getTechLayer] getName]]
                }
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                dict set lef_supply $name [list [$mterm getSigType] $shapes]
                continue
            }
            incr signal_pins
            set plan [planned_pin $name]
            if {![llength $plan]} {
                fail "pin $name has no planned side"
            }
            if {[llength $shapes] != 1} {
                fail "pin $name has [llength $shapes] shapes"
            }
            foreach shape $shapes {
                dict incr lef_count $shape
                if {$shape ne $plan} {
                    fail "pin $name is on [join $shape { }], planned on [join $plan { }]"
                }
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fail "pin $name is no port of the layout"
                continue
            }
            set layout_shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layout_shapes [list [box_side $box [$die dx] [$die dy]] [[$box getTechLayer] getName]]
                }
            }
            if {$layout_shapes ne $shapes} {
                fail "pin $name is on $shapes in the abstract and on $layout_shapes in the layout"
            }
        }
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr layout_count [list [box_side $box [$die dx] [$die dy]] [[$box getTechLayer] getName]]
                }
            }
            if {[$master findMTerm [$bterm getName]] eq "NULL"} {
                fail "port [$bterm getName] of the layout is missing from the abstract"
            }
        }
        puts "views_readback: $signal_pins signal pins in the abstract, [llength [$block getBTerms]] ports in the layout"
        puts [format "%-8s %-6s %10s %8s" side layer abstract layout]
        foreach key [lsort -unique [concat [dict keys $lef_count] [dict keys $layout_count]]] {
            set lef_pins [expr {[dict exists $lef_count $key] ? [dict get $lef_count $key] : 0}]
            set layout_pins [expr {[dict exists $layout_count $key] ? [dict get $layout_count $key] : 0}]
            puts [format "%-8s %-6s %10d %8d" {*}$key $lef_pins $layout_pins]
            if {$lef_pins != $layout_pins} {
                fail "[join $key { }]: $lef_pins pins in the abstract, $layout_pins in the layout"
            }
        }

        # Check the supply pins
        foreach {name type} {VDD POWER VSS GROUND} {
            if {![dict exists $lef_supply $name]} {
                fail "supply pin $name is missing"
                continue
            }
            lassign [dict get $lef_supply $name] found shapes
            set layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
            set layout_boxes 0
            foreach bpin [[$block findBTerm $name] getBPins] {
                incr layout_boxes [llength [$bpin getBoxes]]
            }
            puts "views_readback: supply pin $name, $found, [llength $shapes] shapes on $layers, $layout_boxes in the layout"
            if {$found ne $type || $layers ne "M9" || [llength $shapes] != $layout_boxes} {
                fail "supply pin $name is $found with [llength $shapes] shapes on $layers"
            }
        }

        # Check the obstructions over the core
        # M8 holds the block's own mesh, so the parent may cross it on no layer below M9.
        set core [$block getCoreArea]
        set covered {}
        foreach box [$master getObstructions] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin]
                && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
                lappend covered $layer
            }
            if {$layer eq "M9"} {
                fail "M9 is obstructed, where the parent grid meets the supply pins"
            }
        }
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
            if {$layer ni $covered} {
                fail "$layer is not obstructed over the core"
            }
        }
        puts "views_readback: obstructions over the whole core on [lsort -dictionary -unique $covered]"

        # Check the GDS with the klayout module
        set gds_path [need_file $view_dir/snowcap_mrf.gds]
        set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
        set code {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
names = [cell.name for cell in layout.top_cells()]
box = layout.cell(sys.argv[2]).dbbox() if layout.cell(sys.argv[2]) else klayout.db.DBox()
print(len(names), " ".join(names), box.left, box.bottom, box.right, box.top, layout.layers())
}
        set result [exec $python -c $code $gds_path snowcap_mrf]
        lassign $result top_count top_names left bottom right top layers
        puts "views_readback: [file tail $gds_path]: top cells $top_names, box ($left, $bottom) to ($right, $top) um,\
            $layers layers"
        set die_width [expr {double($width) / $lef_dbu}]
        set die_height [expr {double($height) / $lef_dbu}]
        if {$top_count != 1 || $top_names ne "snowcap_mrf"} {
            fail "the GDS has the top cells $top_names"
        } elseif {abs($left) > 1e-3 || abs($bottom) > 1e-3
            || abs($right - $die_width) > 1e-3 || abs($top - $die_height) > 1e-3} {
            fail "the GDS outline ($left, $bottom) to ($right, $top) is not the abstract's 0 0 $die_width $die_height"
        }
        finish
    }

    liberty {
        # Read the model with the standard cells alone, as a parent does
        # The late model serves max analysis and the early model min analysis.
        set lib_path [need_file $view_dir/snowcap_mrf_$corner.lib]
        set early_path [need_file $view_dir/snowcap_mrf_${corner}_early.lib]
        set key [expr {$corner eq "slow" ? "WC_NLDM_LIB_FILES" : "BC_NLDM_LIB_FILES"}]
        suppress_message STA 1212
        foreach library $::env($key) {
            read_liberty $library
        }
        puts "views_readback: reading $lib_path for max and $early_path for min analysis"
        read_liberty -max $lib_path
        read_liberty -min $early_path
        set cell [sta::find_liberty_cell snowcap_mrf]
        if {$cell eq "NULL" || [[$cell liberty_library] name] ne "snowcap_mrf_$corner"} {
            fail "$lib_path holds no cell snowcap_mrf in library snowcap_mrf_$corner"
            finish
        }
        foreach path [list $lib_path $early_path] {
            set stream [open $path r]
            set text [read $stream]
            close $stream
            if {![regexp {comment : "[^"]*typical-only[^"]*estimates[^"]*";} $text]} {
                fail "the library comment of [file tail $path] does not mark the SRAM figures as estimates"
            }
        }

        # Check the ports against the abstract
        read_lef $::env(TECH_LEF)
        read_lef [need_file $view_dir/snowcap_mrf.lef]
        set ports [liberty_ports $cell]
        set master [[ord::get_db] findMaster snowcap_mrf]
        set lef_ports {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend lef_ports [list [$mterm getName] [string tolower [$mterm getIoType]]]
            }
        }
        if {$ports ne [lsort -index 0 $lef_ports]} {
            fail "the Liberty ports and directions differ from the abstract's"
        }
        puts "views_readback: [llength $ports] signal ports, as in the abstract"

        # Check that every input has setup and hold, and every output a clock-to-output arc
        set arcs [dict create]
        foreach arc_set [$cell timing_arc_sets] {
            set from [$arc_set from]
            if {$from ne "NULL"} {
                dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [$from name]]
            }
        }
        foreach port $ports {
            lassign $port name direction
            if {$name in $::view_clocks} {
                continue
            }
            set roles [expr {[dict exists $arcs $name] ? [lmap arc [dict get $arcs $name] { lindex $arc 0 }] : {}}]
            if {[port_interface $name] eq ""} {
                fail "port $name belongs to no interface"
            }
            if {$direction eq "input" && ("setup" ni $roles || "hold" ni $roles)} {
                fail "input $name has no setup and hold arcs"
            } elseif {$direction eq "output" && "Reg Clk to Q" ni $roles} {
                fail "output $name has no clock-to-output arc"
            }
        }

        # Link a parent that instantiates the block
        set buses [dict create]
        foreach port $ports {
            lassign $port name direction
            set width 0
            if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
                set width [expr {$index + 1}]
            }
            if {[dict exists $buses $name]} {
                set width [expr {max($width, [lindex [dict get $buses $name] 1])}]
            }
            dict set buses $name [list $direction $width]
        }
        set parent_path $view_dir/check/parent_$corner.v
        set stream [open $parent_path w]
        puts $stream "module snowcap_mrf_parent ([join [dict keys $buses] {, }]);"
        dict for {name bus} $buses {
            lassign $bus direction width
            if {$width} {
                puts $stream "  $direction \[[expr {$width - 1}]:0\] $name;"
            } else {
                puts $stream "  $direction $name;"
            }
        }
        puts $stream "  snowcap_mrf u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
        puts $stream "endmodule"
        close $stream
        read_verilog $parent_path
        link_design snowcap_mrf_parent

        # Time the model under the mode's constraints
        # write_timing_model timed the arcs under the block's own derates, so the parent adds none to the block instance.
        read_sdc [need_file $view_dir/snowcap_mrf_func_$corner.sdc]
        set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
        set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
        puts "views_readback: [llength [get_ports *]] ports linked through snowcap_mrf_parent"

        # Print one input and one output arc of each interface
        foreach entry $::view_interfaces {
            lassign $entry interface inputs outputs
            foreach patterns [list $inputs $outputs] {
                if {![llength $patterns]} {
                    continue
                }
                set port [lindex [lsort -dictionary [lmap port [get_ports [lindex $patterns 0]] { get_full_name $port }]] 0]
                set clock [lindex [dict get $arcs $port] 0 1]
                puts "views_readback: $interface, arcs of $port"
                set report [keep_report report_dcalc -from u_block/$clock -to u_block/$port]
                if {![regexp {\d} $report]} {
                    fail "no arc from $clock to $port"
                }
            }
        }
        write_port_timing $view_dir/check/ports_func_${corner}_model.tsv
        puts "views_readback: wrote $view_dir/check/ports_func_${corner}_model.tsv"
        set model_slacks $view_dir/check/slacks_func_${corner}_model.tsv
        write_port_slacks $model_slacks
        compare_model_slacks [need_file $view_dir/check/slacks_func_${corner}_netlist.tsv] $model_slacks \
            $view_dir/check/model_against_flat_$corner.tsv 1.0
        finish
    }

    netlist {
        # Read the netlist with the cell and SRAM views of the corner
        set key [expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}]
        suppress_message STA 1212
        foreach library $::env($key) {
            read_liberty $library
        }
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_verilog [need_file $view_dir/snowcap_mrf.v]
        link_design snowcap_mrf
        puts "views_readback: [llength [get_ports *]] ports and [llength [get_cells *]] instances linked"

        # Read the extracted parasitics of the corner
        read_spef [need_file $view_dir/snowcap_mrf_$corner.spef]
        if {[set unannotated [unannotated_drivers]]} {
            fail "$unannotated drivers have no parasitics in snowcap_mrf_$corner.spef"
        }

        # Read the mode's constraints as a parent does
        set sdc_path [need_file $view_dir/snowcap_mrf_${mode}_$corner.sdc]
        check_sdc_text $sdc_path $mode
        read_sdc $sdc_path
        foreach clock [get_clocks *] {
            puts "views_readback: clock [get_name $clock], period [format %.1f [sta::time_sta_ui [$clock period]]] ps"
        }

        # Compare the port timing with that under the block's own constraints
        set actual $view_dir/check/ports_${mode}_${corner}_netlist.tsv
        write_port_timing $actual
        compare_port_timing [need_file $view_dir/check/ports_${mode}_${corner}_block.tsv] $actual 0.05
        if {$mode eq "func"} {
            write_port_slacks $view_dir/check/slacks_func_${corner}_netlist.tsv
        }
        finish
    }
}
