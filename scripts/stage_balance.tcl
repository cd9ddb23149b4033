# Lane stage balance

# Every register stage of a potential lane must end within 20% of the clock period of zero setup slack. Stage k of a
# lane is every register whose name ends in _s<k>, plus bit k of the valid, first and last shift registers.
# Run inside the flow's environment: make stage-balance BALANCE_ODB=... [BALANCE_SPEF=...] [BALANCE_REPORT=...]

set database $::env(BALANCE_ODB)
set failures 0
set report_lines {}

# Print a line and keep it for the report file
proc note {text} {
    puts $text
    lappend ::report_lines $text
}

# Write the report file, if one is asked for
proc write_report {} {
    if {![info exists ::env(BALANCE_REPORT)] || $::env(BALANCE_REPORT) eq ""} {
        return
    }
    file mkdir [file dirname $::env(BALANCE_REPORT)]
    set stream [open $::env(BALANCE_REPORT) w]
    puts $stream [join $::report_lines "\n"]
    close $stream
    puts "stage_balance: wrote $::env(BALANCE_REPORT)"
}

# Remove the report of an earlier run
if {[info exists ::env(BALANCE_REPORT)] && $::env(BALANCE_REPORT) ne ""} {
    file delete -force $::env(BALANCE_REPORT)
}

# Read the design at the slow corner
# The slow corner is loaded alone, so that every slack and clock latency belongs to SS.
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {![file exists $database]} {
    puts "stage_balance: FAIL, $database does not exist"
    exit 1
}
set spef ""
if {[info exists ::env(BALANCE_SPEF)] && $::env(BALANCE_SPEF) ne ""} {
    set spef $::env(BALANCE_SPEF)
    if {![file exists $spef]} {
        puts "stage_balance: FAIL, $spef does not exist"
        exit 1
    }
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Propagate the clocks once the tree exists, which the tree builder's buffers (clkbuf_) show
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(FUNC_SDC)
set period_ps [get_property [get_clocks clk_core] period]
set window_ps [expr {0.2 * $period_ps}]
if {$spef ne ""} {
    read_spef $spef
    set source "extracted parasitics [file tail $spef]"
} else {
    estimate_parasitics -placement
    set source "placement estimates"
}
note "stage_balance: [file tail $database], $source, $clocks, SS, window 0 to $window_ps ps of setup slack"

# Group lane registers by lane and stage
set worst [dict create]
set stage_pins [dict create]
set registers 0
set tied 0
set parameters 0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^g_lane\[(\d+)\]\.u_lane/(.*)$} $name -> lane local]} {
        continue
    }
    if {[regexp {_s(\d+)(\[\d+\])*(\$\S*)?$} $local -> stage]} {
    } elseif {[regexp {^(valid|first|last)\[(\d+)\]} $local -> kind stage]} {
    } elseif {[regexp {^u_log2\.c[012]\[\d+\]} $local]} {
        # Synthesis merges the segment address register into the coefficient ROM's read port and names the
        # register after the ROM's output, so these close stage 1 in place of mantissa_s1[14:9].
        set stage 1
    } elseif {[regexp {^u_recip\.(c0|c1|c2|c2_triple)\[\d+\]} $local]} {
        # The 1.25 GHz grade's reciprocal ROM takes segment_s13 into its read port in the same way, so these
        # registers close stage 13
        set stage 13
    } elseif {[regexp {^u_weight\.difference_delay\[(\d+)\]} $local -> index]} {
        # The delay line starts from the stage 5 registers and ends as difference_s12
        set stage [expr {6 + $index}]
    } elseif {[regexp {^param_} $local]} {
        # The lane's parameter copies change only while the pipeline is drained, so they close no stage
        incr parameters
        continue
    } else {
        note "stage_balance: FAIL, $name belongs to no stage"
        incr failures
        continue
    }
    set data_pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set slack ""
    foreach pin $data_pins {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name ni {D}} {
            continue
        }
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack eq "" || $pin_slack eq "INF"} {
            continue
        }
        if {$slack eq "" || $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    incr registers
    if {$slack eq ""} {
        # A register whose data input is tied has no path: it is counted, not judged
        set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/D]] -filter "direction == output"]
        if {[llength $driver] == 1 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr tied
            continue
        }
        note "stage_balance: FAIL, $name has no timed data input"
        incr failures
        continue
    }
    set key [list $lane $stage]
    dict lappend stage_pins $key [get_pins $name/D]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $name]
    }
}
if {$registers == 0} {
    note "stage_balance: FAIL, no lane stage register found"
    write_report
    exit 1
}

# Report each stage against the window
note [format "%-5s %-6s %10s  %-12s %-6s %s" lane stage "slack ps" "limit ps" result "worst register"]
foreach key [lsort -command {apply {{a b} {
        set order [expr {[lindex $a 0] - [lindex $b 0]}]
        expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}}}} [dict keys $worst]] {
    lassign [dict get $worst $key] slack name
    set slack_ps $slack
    set result pass
    if {$slack_ps < 0 || $slack_ps > $window_ps} {
        set result FAIL
        incr failures
    }
    note [format "%-5s %-6s %10.1f  %-12s %-6s %s" {*}$key $slack_ps "0 to $window_ps" $result $name]
}

note "stage_balance: $tied registers have a tied data input, $parameters parameter registers are not judged"

# Count the logic in front of each stage, on request
# A cell in the fan-in cone of two stages counts in both, and a register is counted in the stage that it closes.
if {[info exists ::env(BALANCE_CELLS)] && $::env(BALANCE_CELLS) eq "1"} {
    set sequential [dict create]
    foreach cell [all_registers -cells] {
        dict set sequential [get_full_name $cell] 1
    }
    note [format "%-5s %-6s %9s %9s %9s %7s" lane stage registers "cone cells" "cone SLVT" "SLVT %"]
    foreach key [lsort -command {apply {{a b} {
            set order [expr {[lindex $a 0] - [lindex $b 0]}]
            expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}}}} [dict keys $stage_pins]] {
        set pins [dict get $stage_pins $key]
        set cone 0
        set slvt 0
        foreach cell [get_fanin -to $pins -flat -only_cells] {
            if {[dict exists $sequential [get_full_name $cell]]} {
                continue
            }
            incr cone
            if {[string match *_SL [get_property $cell ref_name]]} {
                incr slvt
            }
        }
        note [format "%-5s %-6s %9d %9d %9d %7.1f" {*}$key [llength $pins] $cone $slvt \
            [expr {$cone ? 100.0 * $slvt / $cone : 0.0}]]
    }
}
if {$failures} {
    note "stage_balance: FAIL, $failures stages outside 0 to $window_ps ps"
    write_report
    exit 1
}
note "stage_balance: PASS, $registers registers in [dict size $worst] stages, $tied with a tied input"
write_report
exit 0
