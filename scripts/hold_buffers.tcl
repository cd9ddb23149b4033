# Hold buffers by class and stage

# Check the inputs
foreach name {HOLD_RESULTS HOLD_LAYOUT HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 960 "Set $name for the hold buffer report."
    }
}
set eco_variants [expr {[info exists ::env(HOLD_ECO)] ? $::env(HOLD_ECO) : ""}]

# List the stage databases in flow order, then the final database of each ECO variant. A trial that stops at global
# routing names its stages in HOLD_STAGES.
set stages {}
set stage_names {3_place 4_1_cts 5_1_grt 5_2_route 6_final}
if {[info exists ::env(HOLD_STAGES)] && $::env(HOLD_STAGES) ne ""} {
    set stage_names $::env(HOLD_STAGES)
}
foreach stage $stage_names {
    lappend stages [list $stage $::env(HOLD_RESULTS)/$stage.odb]
}
foreach variant $eco_variants {
    lappend stages [list [file tail $variant] $variant/6_final.odb]
}
foreach entry $stages {
    lassign $entry stage path
    if {![file exists $path]} {
        utl::error FLW 961 "Stage $stage has no database $path."
    }
}
set layout [lindex $stages end 1]
if {[file normalize $layout] ne [file normalize $::env(HOLD_LAYOUT)]} {
    utl::error FLW 962 "The last stage is $layout, not the layout $::env(HOLD_LAYOUT).\
        List the ECO variants that lead to it in HOLD_ECO."
}
file mkdir [file dirname $::env(HOLD_REPORT)]
set chains_file [file rootname $::env(HOLD_REPORT)]_chains.txt
file delete -force $::env(HOLD_REPORT) $chains_file

# repair_timing names its hold buffers holdN, behind the path of the module that holds them, and flow/port_hold.tcl
# names its own port_hold_N, in the flow and in the timing ECO alike. No other step uses either name.
proc hold_source {inst} {
    set leaf [lindex [split [$inst getName] /] end]
    if {[regexp {^hold[0-9]+$} $leaf]} {
        return repair
    }
    if {[regexp {^port_hold_[0-9]+$} $leaf]} {
        return port
    }
    return ""
}
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} [$master getName]]
}

# Find the stage that first holds each hold buffer
set first [dict create]
set first_master [dict create]
set origin [dict create]
set removed [dict create]
set index 0
foreach entry $stages {
    lassign $entry stage path
    puts "hold_buffers: reading $stage, $path"
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set present [dict create]
    foreach inst [$block getInsts] {
        set kind [hold_source $inst]
        if {$kind eq ""} {
            continue
        }
        set name [$inst getName]
        set master [$inst getMaster]
        if {![is_buffer $master]} {
            utl::error FLW 963 "$name in $stage is a [$master getName], not a buffer."
        }
        if {[dict exists $removed $name]} {
            utl::error FLW 964 "$name is gone from [lindex $stages [dict get $removed $name] 0] but back in $stage."
        }
        dict set present $name [$master getName]
        if {![dict exists $first $name]} {
            dict set first $name $index
            dict set first_master $name [$master getName]
            dict set origin $name $kind
        }
    }
    foreach name [dict keys $first] {
        if {![dict exists $present $name] && ![dict exists $removed $name]} {
            dict set removed $name $index
        }
    }
    puts "hold_buffers: $stage holds [dict size $present] hold buffers"
    if {$index < [llength $stages] - 1} {
        odb::dbDatabase_destroy $database
    }
    incr index
}
set final_masters $present

# Find the input port or cell output that drives a net
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
        if {[$bterm getIoType] ne "OUTPUT"} {
            utl::error FLW 965 "Net [$net getName] on a hold path reaches the [$bterm getIoType] port [$bterm getName]."
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}
proc is_transparent {inst} {
    return [expr {[hold_source $inst] eq "" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}
proc check_signal {net} {
    if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 966 "Clock net [$net getName] is on a hold path."
    }
}

# Follow a hold path back through buffers and inverters to the port or cell output where it starts
proc path_start {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        check_signal $net
        lassign [net_driver $net] kind object
        if {$kind eq "port"} {
            return [list port $object]
        }
        if {$kind eq "none"} {
            utl::error FLW 967 "Net [$net getName] on a hold path has no driver."
        }
        set inst [$object getInst]
        if {![is_transparent $inst]} {
            return [list pin "[$inst getName]/[[$object getMTerm] getName]"]
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 968 "The start of a hold path lies more than 50 buffers back."
}

# Give each load beyond a hold chain its kind, following buffers and inverters forward
proc path_ends {net visited_name {depth 0}} {
    upvar $visited_name visited
    if {$depth > 50} {
        utl::error FLW 969 "A hold path reaches more than 50 buffers forward of net [$net getName]."
    }
    check_signal $net
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $visited $pin_name]} {
            continue
        }
        dict set visited $pin_name 1
        set master [$inst getMaster]
        if {[hold_source $inst] ne ""} {
            lappend ends [list hold $pin_name]
        } elseif {[is_transparent $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ends {*}[path_ends [$output getNet] visited [expr {$depth + 1}]]
                }
            }
        } elseif {[string match fakeram* [$master getName]]} {
            lappend ends [list sram $pin_name]
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend ends [list scan $pin_name]
        } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
            lappend ends [list register $pin_name]
        } else {
            lappend ends [list logic $pin_name]
        }
    }
    return $ends
}

# Return the hold buffer that drives a hold buffer, directly or through buffers and inverters, or ""
proc hold_above {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 50} {incr depth} {
        lassign [net_driver $net] kind object
        if {$kind ne "pin"} {
            return ""
        }
        set driver [$object getInst]
        if {[hold_source $driver] ne ""} {
            return $driver
        }
        if {![is_transparent $driver]} {
            return ""
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set net [[lindex $inputs 0] getNet]
    }
    utl::error FLW 970 "More than 50 buffers stand ahead of [$inst getName]."
}

# Join the hold buffers of the layout into chains, each under the one buffer that no other hold buffer drives
puts "hold_buffers: tracing the chains of [dict size $final_masters] hold buffers in [lindex $stages end 0]"
set members [dict create]
foreach name [dict keys $final_masters] {
    set inst [$block findInst $name]
    set root $inst
    for {set depth 0} {[set above [hold_above $root]] ne ""} {incr depth} {
        if {$depth > 1000} {
            utl::error FLW 972 "The hold buffers above $name form a loop."
        }
        set root $above
    }
    dict lappend members [$root getName] $inst
}

# Class each chain by where it ends, then by where it starts
set classes {sram scan port functional}
set class_titles [dict create sram "SRAM inputs" scan "scan shift" port "input ports" functional "functional"]
set chains {}
dict for {root insts} $members {
    set start [path_start [[[$block findInst $root] findITerm A] getNet]]
    set visited [dict create]
    set ends {}
    foreach inst $insts {
        set output [[$inst findITerm Y] getNet]
        set loads [path_ends $output visited]
        if {[llength $loads] == 0} {
            utl::error FLW 971 "Hold buffer [$inst getName] drives nothing."
        }
        lappend ends {*}[lmap load $loads {expr {[lindex $load 0] eq "hold" ? [continue] : $load}}]
    }
    set end_kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
    if {"sram" in $end_kinds} {
        set class sram
    } elseif {"scan" in $end_kinds} {
        set class scan
    } elseif {[lindex $start 0] eq "port"} {
        set class port
    } else {
        set class functional
    }
    lappend chains [list $root $class $start $ends $insts]
}

# Count the buffers of each class by the stage that added them
set stage_names [lmap entry $stages {lindex $entry 0}]
set indices {}
for {set index 0} {$index < [llength $stages]} {incr index} {
    lappend indices $index
}
set table [dict create]
set chain_count [dict create]
set logic_chains 0
set mixed_chains 0
foreach chain $chains {
    lassign $chain root class start ends insts
    dict incr chain_count $class
    set end_kinds [lsort -unique [lmap end $ends {expr {[lindex $end 0] in {sram scan} ? [lindex $end 0] : "other"}}]]
    if {[llength $end_kinds] > 1} {
        incr mixed_chains
    }
    if {[lsearch -exact -index 0 $ends logic] >= 0 && [lsearch -exact -index 0 $ends register] < 0} {
        incr logic_chains
    }
    foreach inst $insts {
        dict incr table "$class [dict get $first [$inst getName]]"
    }
}
proc table_count {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# Write the report
set lines {}
lappend lines "Hold buffers: [lindex $stages end 0], [file tail $layout]"
set stage_files {}
foreach entry $stages {
    set path [lindex $entry 1]
    lappend stage_files [file join [file tail [file dirname $path]] [file tail $path]]
}
lappend lines "Stages read: [join $stage_files {, }]"
lappend lines "Counted are the instances named holdN (repair_timing, in any module) and port_hold_N"
lappend lines "(flow/port_hold.tcl). Clock, tie, fill, tap, port, scan output, slew and setup buffers have other"
lappend lines "names and are not counted."
lappend lines ""
lappend lines "Hold buffers in the layout, by class and by the first stage that holds them"
set stage_header ""
foreach stage $stage_names {
    append stage_header [format " %9s" $stage]
}
lappend lines "[format %-12s class]$stage_header [format {%7s %7s} total chains]"
set column_totals [dict create]
set total 0
foreach class $classes {
    set row [format "%-12s" [dict get $class_titles $class]]
    set row_total 0
    foreach index $indices {
        set count [table_count $table "$class $index"]
        append row [format " %9d" $count]
        incr row_total $count
        dict incr column_totals $index $count
    }
    incr total $row_total
    lappend lines "$row [format {%7d %7d} $row_total [table_count $chain_count $class]]"
}
set row [format "%-12s" total]
foreach index $indices {
    append row [format " %9d" [table_count $column_totals $index]]
}
lappend lines "$row [format {%7d %7d} $total [llength $chains]]"
lappend lines "A chain is a group of hold buffers joined net to net or through other buffers and inverters, which"
lappend lines "are also followed to its start and ends. A chain is SRAM inputs if it reaches a fakeram input, else scan"
lappend lines "shift if it reaches a flop's SI pin, else input ports if it starts at an input port, else functional"
lappend lines "(register to register). Chains that reach more than one of SRAM inputs, SI pins and other pins:"
lappend lines "$mixed_chains. Chains that end in logic only: $logic_chains."

# Count added, removed and resized buffers by source and stage
set added [dict create]
dict for {name index} $first {
    dict incr added "[dict get $origin $name] $index"
    if {[dict exists $removed $name]} {
        dict incr added "removed $index"
    }
}
set resized 0
dict for {name master} $final_masters {
    if {$master ne [dict get $first_master $name]} {
        incr resized
    }
}
lappend lines ""
lappend lines "Hold buffers added at each stage, by source"
lappend lines "[format %-12s source]$stage_header [format {%7s} total]"
foreach {key title} {repair "holdN" port "port_hold_N" removed "since removed"} {
    set row [format "%-12s" $title]
    set row_total 0
    foreach index $indices {
        set count [table_count $added "$key $index"]
        append row [format " %9d" $count]
        incr row_total $count
    }
    lappend lines "$row [format {%7d} $row_total]"
}
lappend lines "Since removed counts the buffers added at that stage that a later stage no longer holds."
lappend lines "Hold buffers of the layout whose cell differs from the one they were added as: $resized."
set stream [open $::env(HOLD_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

# List the chains next to the report
set stream [open $chains_file w]
puts $stream [format "%-12s %-9s %7s  %-44s %s" class stage buffers start ends]
foreach chain [lsort -index 1 $chains] {
    lassign $chain root class start ends insts
    set chain_stages [lsort -unique -integer [lmap inst $insts {dict get $first [$inst getName]}]]
    set ends_text "[llength $ends]: [join [lmap end [lrange $ends 0 2] {lindex $end 1}] { }]"
    if {[llength $ends] > 3} {
        append ends_text " ..."
    }
    puts $stream [format "%-12s %-9s %7d  %-44s %s" [string map {" " _} [dict get $class_titles $class]] \
        [join [lmap index $chain_stages {lindex $stage_names $index}] ,] [llength $insts] [lindex $start 1] $ends_text]
}
close $stream
puts "hold_buffers: wrote $::env(HOLD_REPORT) and $chains_file"
