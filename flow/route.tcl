# ============================================================================
# route.tcl  Global route, antenna repair and detailed route
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(ROUTE_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Corners and clock tree database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(CTS_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_wire_rc {slow fast}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

set flow_stage route
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals stay on Metal1 to Metal5, because TopMetal1 and TopMetal2 carry
# only the power grid. The tracks of config.tcl sit on the cells' grid, and a
# flat capacity cut of 0.3 leaves room for pin access.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3

# Overflow is the router's own verdict: without -allow_congestion it stops
# with an error where demand is over the tracks that are there
set overflow 0
if {[catch {global_route -guide_file $result_dir/route.guide \
                -congestion_report_file $result_dir/congestion.rpt} message]} {
    set overflow 1
    flow_fail "global route: $message"
    flow_finish route
}

# Gcell edges over the adjusted capacity, from the congestion report, which
# still have tracks left for detailed routing
set congested_edges 0
if {[file exists $result_dir/congestion.rpt]} {
    set stream [open $result_dir/congestion.rpt]
    set congested_edges [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
}

# ----------------------------------------------------------------------------
# Timing on global routes
# ----------------------------------------------------------------------------

# Margins of the repairs on global routes. The estimates read the wire
# settings fitted to sign-off's extraction (apply_wire_rc), and the hold
# margins come from the gap between hold slack on global routes and at
# sign-off's fast corner, measured by endpoint class (make hold-gap, run
# record Hold repair at the cause of the gap). On the layout of signoff-04,
# with the fitted settings, the gap of the endpoints within 0.3 ns of
# failing was at most 0.089 ns on flop data pins and 0.117 ns on scan
# inputs, but 0.111 ns on SRAM data, 0.103 ns on SRAM address and 0.073 ns
# on SRAM control pins, whose 99th percentile (0.085 ns) is half as much
# again as the flops' (0.058 ns). A trial with one margin of 0.12 ns left
# the flops at +0.101 ns and the SRAM data pins at +0.063 ns at sign-off,
# one of 0.15 ns left them at +0.130 and +0.062 ns: the SRAM inputs keep a
# gap of up to 0.09 ns that the estimate does not model, at the long fill
# nets that end on two banks. They get sram_hold_extra on top of hold_margin.
set setup_margin    0.15
set hold_margin     0.12
set sram_hold_extra 0.08

estimate_parasitics -global_routing
estimate_parasitics -global_routing
puts "on global routes, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAMs' extra margin is a larger hold uncertainty on their clock pins
# while hold is repaired, taken off again after it. Each step is checked by
# the change it makes to the worst hold slack at an SRAM input.
set sram_clock_pins [sram_clock_pins]
set sram_inputs [sram_input_pins]
set clock_hold_uncertainty 0.05
set before [worst_hold_slack $sram_inputs]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_extra}] $sram_clock_pins
set raised [worst_hold_slack $sram_inputs]
if {abs($before - $raised - $sram_hold_extra) > 0.002} {
    flow_fail "SRAM hold margin: worst SRAM hold slack went from $before to $raised, not down by $sram_hold_extra"
}
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
set repaired [worst_hold_slack $sram_inputs]
if {$repaired < $hold_margin + $sram_hold_extra - 0.002 && $repaired < $raised + $sram_hold_extra - 0.002} {
    flow_fail "SRAM hold margin: worst SRAM hold slack $repaired after repair"
}
puts [format "SRAM inputs, worst hold slack: %.3f, with the extra margin %.3f, after repair %.3f ns" \
          $before $raised $repaired]
detailed_placement
if {[catch {global_route -end_incremental} message]} {
    flow_fail "global route after repair: $message"
    flow_finish route
}

# Setup from report_wns and report_tns, hold from report_worst_slack -min,
# on global-route estimates at the worse of the two corners
estimate_parasitics -global_routing
tee -variable groute_worst {report_worst_slack -max -digits 3}
tee -variable groute_wns {report_wns -digits 3}
tee -variable groute_tns {report_tns -digits 3}
tee -variable groute_hold {report_worst_slack -min -digits 3}
report_checks -path_delay max -group_path_count 5 > $result_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 > $result_dir/groute_hold.rpt
write_db $result_dir/$design_name\_groute.odb

# Detailed routing starts only from a clean global route with timing nearly
# met, because it takes most of the run and cannot mend either
set route_wns_floor  -0.10
set route_hold_floor -0.02
if {[lindex $groute_wns end] < $route_wns_floor} {
    flow_fail "setup WNS [lindex $groute_wns end] ns on global routes is below $route_wns_floor ns"
}
if {[lindex $groute_hold end] < $route_hold_floor} {
    flow_fail "hold slack [lindex $groute_hold end] ns on global routes is below $route_hold_floor ns"
}
if {[llength $flow_failures] > 0} {
    flow_finish route
}

# ----------------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

detailed_route -output_drc $result_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# A second round for antennas that the detailed wires brought
set antenna_count [check_antennas -report_file $result_dir/antenna.rpt]
if {$antenna_count > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -output_drc $result_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_count [check_antennas -report_file $result_dir/antenna.rpt]
}

# DRC count from the router's own report of what it left, where a report
# with text but no violation entry counts as unread
set drc_count 0
if {[file exists $result_dir/route_drc.rpt]} {
    set stream [open $result_dir/route_drc.rpt]
    set drc_text [read $stream]
    close $stream
    set drc_count [regexp -all -line {^\s*violation type} $drc_text]
    if {$drc_count == 0 && [string trim $drc_text] ne ""} {
        flow_fail "route_drc.rpt has text but no violation entry"
    }
}
if {$drc_count > 0} {
    flow_fail "detailed route left $drc_count violations (route_drc.rpt)"
}
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations (antenna.rpt)"
}

write_db $result_dir/$design_name\_route.odb

set report [open $result_dir/route.rpt w]
puts $report [format "%-28s %s" "Global route overflow" $overflow]
puts $report [format "%-28s %s" "Edges over adjusted cap." $congested_edges]
puts $report [format "%-28s %s" "Setup worst groute (ns)" [lindex $groute_worst end]]
puts $report [format "%-28s %s" "Setup WNS groute (ns)" [lindex $groute_wns end]]
puts $report [format "%-28s %s" "Setup TNS groute (ns)" [lindex $groute_tns end]]
puts $report [format "%-28s %s" "Hold worst groute (ns)" [lindex $groute_hold end]]
puts $report [format "%-28s %s" "Router violations" $drc_count]
puts $report [format "%-28s %s" "Antenna violations" $antenna_count]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
close $report

flow_finish route
