# ============================================================================
# eco_gap.tcl  Flow extraction against sign-off's on AXI inputs
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(GAP_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

foreach library $::env(LIBS_SLOW) {
    read_liberty $library
}
read_db $::env(GAP_ODB)
apply_wire_rc {} slow

# ----------------------------------------------------------------------------
# Setup slack of every endpoint that an AXI input reaches
# ----------------------------------------------------------------------------

# The constraints take the mean clock arrival when they are read, so they
# are read again after each SPEF, as sign-off reads them
proc endpoint_slacks {spef} {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(GAP_SDC)
    set_propagated_clock [all_clocks]
    set inputs [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
    set slacks [dict create]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set slacks [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $slacks
}

if {$::env(GAP_CUTS) eq "lef"} {
    restore_cut_resistances $tech_lef
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set flow_spef $result_dir/flow.spef
write_spef $flow_spef
set flow_slacks [endpoint_slacks $flow_spef]
set signoff_slacks [endpoint_slacks $::env(GAP_SIGNOFF_SPEF)]

# ----------------------------------------------------------------------------
# Gap per endpoint: flow slack minus sign-off slack
# ----------------------------------------------------------------------------

set stream [open $result_dir/gap.txt w]
set gaps {}
set near {}
dict for {endpoint flow_slack} $flow_slacks {
    if {![dict exists $signoff_slacks $endpoint]} {
        flow_fail "$endpoint has no sign-off slack"
        continue
    }
    set signoff_slack [dict get $signoff_slacks $endpoint]
    set gap [expr {$flow_slack - $signoff_slack}]
    lappend gaps $gap
    if {$signoff_slack < 0.5} {
        lappend near $gap
    }
    puts $stream [format "%-70s %8.3f %8.3f %8.3f" $endpoint $flow_slack $signoff_slack $gap]
}
close $stream
if {[llength $gaps] == 0} {
    flow_fail "no AXI input endpoint was timed"
    flow_finish "eco gap"
}

proc summary {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    return [format "%6d %8.3f %8.3f %8.3f %8.3f" $count [lindex $sorted 0] $mean \
                [lindex $sorted [expr {int(0.99 * ($count - 1))}]] [lindex $sorted end]]
}

set report [open $result_dir/gap.rpt w]
puts $report "Cut resistances: $::env(GAP_CUTS)"
puts $report [format "%-28s %6s %8s %8s %8s %8s" "Endpoints (gap in ns)" "Count" "Least" "Mean" "99%" "Most"]
puts $report [format "%-28s %s" "All" [summary $gaps]]
if {[llength $near]} {
    puts $report [format "%-28s %s" "Sign-off slack under 0.5" [summary $near]]
}
puts $report [format "%-28s %8.3f" "Worst flow slack" [tcl::mathfunc::min {*}[dict values $flow_slacks]]]
puts $report [format "%-28s %8.3f" "Worst sign-off slack" [tcl::mathfunc::min {*}[dict values $signoff_slacks]]]
close $report
puts [read [open $result_dir/gap.rpt]]

flow_finish "eco gap"
