# Record of the hand-off views

# Usage: tclsh scripts/views_record.tcl VIEW_DIR

source [file join [file dirname [info script]] views_common.tcl]
set view_dir [lindex $argv 0]
set record_path $view_dir/snowcap_mrf_views.txt
set corners {slow fast}
set modes {func shift}

proc stop {message} {
    puts "views_record: FAIL, $message"
    exit 1
}

proc read_text {path} {
    if {![file exists $path]} {
        stop "$path does not exist"
    }
    set stream [open $path r]
    set text [read $stream]
    close $stream
    return $text
}

# Rows of a table written by the views, keyed by interface, direction and check
proc read_rows {path} {
    set rows [dict create]
    foreach line [lrange [split [string trimright [read_text $path] \n] \n] 1 end] {
        set fields [split $line \t]
        dict set rows [join [lrange $fields 0 2] " "] [lrange $fields 3 end]
    }
    return $rows
}

proc value {rows key index} {
    if {![dict exists $rows $key]} {
        return "-"
    }
    return [lindex [dict get $rows $key] $index]
}

set lines {}
proc say {{text ""}} {
    lappend ::lines $text
}

# Check that every read-back passed
puts "views_record: reading $view_dir"
set checks [list lef]
foreach corner $corners {
    lappend checks liberty_$corner
    foreach mode $modes {
        lappend checks netlist_${mode}_$corner
    }
}
say "SNOWCAP-MRF hand-off views"
say "=========================="
say
set lib_text [read_text $view_dir/snowcap_mrf_slow.lib]
if {![regexp {comment : "([^"]*)";} $lib_text -> comment]} {
    stop "snowcap_mrf_slow.lib has no comment"
}
say "Views of the layout [file tail $view_dir]. The slow Liberty model says: $comment"
say
say "Read-back"
say "---------"
foreach name $checks {
    set verdict [string trim [read_text $view_dir/check/readback_$name.txt]]
    if {![string match "PASS *" $verdict]} {
        stop "read-back $name did not pass: $verdict"
    }
    say "  $verdict"
}
say
say "Files"
say "-----"
foreach name {latency.rst stage_balance.txt} {
    if {![file exists $view_dir/$name]} {
        stop "$view_dir/$name does not exist, so the record is written before the reports"
    }
}
foreach path [lsort [glob -directory $view_dir -types f *]] {
    if {[file tail $path] ne [file tail $record_path]} {
        say [format "  %-28s %12d bytes" [file tail $path] [file size $path]]
    }
}

# Quote pins and obstructions of the abstract
set lef_text [read_text $view_dir/snowcap_mrf.lef]
say
say "Abstract pins (snowcap_mrf.lef)"
say "-------------------------------"
foreach name {sl_data[0] vi_valid res_valid cfg_req scan_in[0] clk_core} {
    set start [string first "  PIN $name\n" $lef_text]
    set end [string first "  END $name\n" $lef_text $start]
    if {$start < 0 || $end < 0} {
        stop "snowcap_mrf.lef has no pin $name"
    }
    say [string range $lef_text $start [expr {$end + [string length "  END $name"]}]]
}
set start [string first "  PIN VDD\n" $lef_text]
set end [string first "  END VDD\n" $lef_text $start]
if {$start < 0 || $end < 0} {
    stop "snowcap_mrf.lef has no VDD pin"
}
set supply [split [string range $lef_text $start $end] \n]
say [join [lrange $supply 0 6] \n]
say "        ... ([regexp -all {\mRECT\M} [join $supply \n]] rectangles on M9 in all)"
if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstruction]} {
    stop "snowcap_mrf.lef has no obstructions"
}
say "  OBS on [join [lmap {- layer} [regexp -all -inline -- {LAYER (\S+)} $obstruction] { set layer }] { }]"

# Quote one timing group of the model
set start [string first {pin("sl_valid")} $lib_text]
set group_start [string first "timing() \{" $lib_text $start]
set group_start [string first "timing() \{" $lib_text [expr {$group_start + 1}]]
set group_end [string first "\n      \}\n" $lib_text $group_start]
if {$start < 0 || $group_start < 0 || $group_end < 0} {
    stop "snowcap_mrf_slow.lib has no second timing group on sl_valid"
}
say
say "Liberty timing group (snowcap_mrf_slow.lib, pin sl_valid)"
say "---------------------------------------------------------"
say "      [string range $lib_text $group_start [expr {$group_end + 8}]]"

# Tabulate the port timing of the models against the budgets
say
say "Port timing in the functional mode"
say "----------------------------------"
say "Budgets are the block's port delays (ps), counted from the mean clock arrival at the registers. Slacks (ps) come from"
say "the Liberty model in a parent that instantiates the block, and from the netlist with the SPEF of the corner, both"
say "under the mode's resolved constraints. Inputs show the model's setup and hold constraints of the worst port, outputs"
say "its late and early clock-to-output delay at the worst port."
foreach corner $corners {
    set budget_rows [dict create]
    foreach line [lrange [split [string trimright [read_text $view_dir/check/budgets_func_$corner.tsv] \n] \n] 1 end] {
        lassign [split $line \t] port direction side budget reference
        if {$side ne "max"} {
            continue
        }
        set interface [port_interface $port]
        dict set budget_rows "$interface $direction" [format %.1f $budget] 1
        dict set budget_rows "$interface $direction reference" [format %.1f $reference] 1
    }
    set model [read_rows $view_dir/check/ports_func_${corner}_model.tsv]
    set netlist [read_rows $view_dir/check/ports_func_${corner}_netlist.tsv]
    say
    say "Corner $corner"
    say
    say [format "  %-14s %-4s %8s %9s %15s %9s %9s %9s %9s" interface dir budget reference "model arc" \
        "model su" "flat su" "model ho" "flat ho"]
    foreach key [concat {*}[lmap entry $::view_interfaces { list "[lindex $entry 0] in" "[lindex $entry 0] out" }]] {
        lassign $key interface direction
        if {![dict exists $model "$key setup"]} {
            continue
        }
        set budget [expr {[dict exists $budget_rows $key] ? [join [dict keys [dict get $budget_rows $key]] /] : "-"}]
        set reference [expr {[dict exists $budget_rows "$key reference"] ?
            [join [dict keys [dict get $budget_rows "$key reference"]] /] : "-"}]
        if {$direction eq "in"} {
            set arc "[value $model "$key setup" 1] / [value $model "$key hold" 1]"
        } else {
            set arc "[value $model "$key setup" 2] / [value $model "$key hold" 2]"
        }
        say [format "  %-14s %-4s %8s %9s %15s %9s %9s %9s %9s" $interface $direction $budget $reference $arc \
            [value $model "$key setup" 0] [value $netlist "$key setup" 0] [value $model "$key hold" 0] \
            [value $netlist "$key hold" 0]]
    }
    say
    say "  Model against flat timing, port by port: flat slack minus model slack (ps), least and most over the ports"
    say
    say [format "  %-14s %-4s %-6s %6s %9s %9s" interface dir check ports least most]
    foreach line [lrange [split [string trimright [read_text $view_dir/check/model_against_flat_$corner.tsv] \n] \n] 1 end] {
        lassign [split $line \t] interface direction check count least most
        say [format "  %-14s %-4s %-6s %6s %9s %9s" $interface $direction $check $count $least $most]
    }
}

# List the clock arrivals that the constraints were resolved with
say
say "Resolved constraints"
say "--------------------"
say "Each port delay of snowcap_mrf_MODE_CORNER.sdc is its budget plus the late (-max) or early (-min) clock arrival at"
say "one register near the mean, which sign-off's helper picks."
foreach mode $modes {
    foreach corner $corners {
        set seen [dict create]
        set text [read_text $view_dir/check/budgets_${mode}_$corner.tsv]
        foreach line [lrange [split [string trimright $text \n] \n] 1 end] {
            lassign [split $line \t] port direction side budget reference delay pin
            dict set seen $pin $side [format %.2f $reference]
        }
        dict for {pin sides} $seen {
            say [format "  %-6s %-5s late %7s early %7s ps at %s" $mode $corner [dict get $sides max] \
                [dict get $sides min] $pin]
        }
    }
}

set stream [open $record_path w]
puts $stream [join $lines \n]
close $stream
puts "views_record: wrote $record_path"
