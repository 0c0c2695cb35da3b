# ============================================================================
# clock_tree_report.tcl  core_clk insertion delay and skew per corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set insertion_limit 3.0
set skew_limit      0.6
set clock_name      core_clk

set failures {}
proc report_fail {message} {
    global failures
    lappend failures $message
    puts "CLOCK-FAIL: $message"
}

# ----------------------------------------------------------------------------
# Corners, layout and constraints
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(LAYOUT_ODB)
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Extracted wires where the layout is routed, else placement estimates
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
    read_spef $::env(LAYOUT_SPEF)
    set wires "extracted ($::env(LAYOUT_SPEF))"
} else {
    estimate_parasitics -placement
    set wires "placement estimates"
}

# ----------------------------------------------------------------------------
# Arrival at every register and macro clock pin
# ----------------------------------------------------------------------------

# Each pin counts with the midpoint of its early and late arrival of the
# rising edge, so the derates of the constraints do not add to the skew.
# Clock gates are nodes of the tree, not sinks.
set sink_pins {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    lappend sink_pins $pin
}
if {[llength $sink_pins] == 0} {
    report_fail "no register or macro clock pin on $clock_name"
}

set table [format "%-8s %8s %10s %10s %10s %10s" Corner Pins "Min (ns)" "Max (ns)" "Skew (ns)" "Limit"]
foreach corner {slow fast} {
    set earliest ""
    set latest ""
    set counted 0
    foreach pin $sink_pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
        if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            report_fail "no arrival of $clock_name at [get_full_name $pin] ($corner)"
            continue
        }
        set arrival [expr {($early + $late) / 2.0}]
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
        incr counted
    }
    if {$counted == 0} {
        report_fail "no pin measured at the $corner corner"
        continue
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    append table "\n" [format "%-8s %8d %10.3f %10.3f %10.3f %10s" $corner $counted \
        [lindex $earliest 0] $insertion $skew "$insertion_limit/$skew_limit"]
    puts "$corner: earliest [lindex $earliest 1], latest [lindex $latest 1]"
    puts "FIGURE clock_insertion_${corner}_ns [format %.3f $insertion]"
    puts "FIGURE clock_skew_${corner}_ns [format %.3f $skew]"
    if {$insertion > $insertion_limit} {
        report_fail [format "insertion delay %.3f ns at the %s corner is over %.1f ns" $insertion $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
        report_fail [format "skew %.3f ns at the %s corner is over %.1f ns" $skew $corner $skew_limit]
    }
}

puts "$clock_name on $wires, [llength $sink_pins] sinks"
puts $table
if {[llength $failures] > 0} {
    puts "clock tree: [llength $failures] failure(s)"
    exit 1
}
puts "clock tree: passed"
