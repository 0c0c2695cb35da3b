# ============================================================================
# shift_check.tcl  Shift-mode constraints on the placed design
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(PLACE_DIR)
set_thread_count $::env(THREADS)

read_db $result_dir/$design_name\_placed.odb
read_liberty $cell_lib_slow
foreach master [lsort -unique [dict values [macro_slot_masters]]] {
    read_liberty [macro_view $master lib]
}

# The chains exist only after stitching, so the shift SDC is read here
tee -variable sdc_messages [list read_sdc $::env(SDC_SHIFT)]
check_sdc_messages $sdc_messages shift

apply_wire_rc {} slow
estimate_parasitics -placement
check_unconstrained_endpoints $result_dir/unconstrained_shift.rpt shift

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full -digits 3 > $result_dir/setup_paths_shift.rpt
puts [format "Shift setup WNS %.3f ns, TNS %.3f ns" $wns $tns]
set report [open $result_dir/shift.rpt w]
puts $report [format "%-28s %12.3f" "Shift setup WNS (ns)" $wns]
puts $report [format "%-28s %12.3f" "Shift setup TNS (ns)" $tns]
close $report
flow_finish shift-check
