# ============================================================================
# finish.tcl  Spare cells, fill, final checks and the routed design's files
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(FINISH_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Corners and routed database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_wire_rc {slow fast}

set flow_stage finish
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of spare cells in free sites of the routed rows, for a change after
# the base layers are frozen (spares.tcl). No routed cell moves; the tie nets
# of the spares are routed after them, as the route stage routes.
set_routing_layers -signal $signal_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment $signal_layers 0.3
global_route -start_incremental
source $flow_dir/spares.tcl
if {[catch {global_route -end_incremental} message]} {
    flow_fail "global route of the spare cells' tie nets: $message"
    flow_finish finish
}
detailed_route -output_drc $result_dir/spares_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells alone, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# ----------------------------------------------------------------------------
# Final checks
# ----------------------------------------------------------------------------

if {[catch {check_placement -report_file_name $result_dir/placement.rpt} message]} {
    flow_fail "placement: $message"
}
check_supply_pins

# DRC count from the router's checker over the whole die, fill included
drt::check_drc -output_file $result_dir/drc.rpt
set stream [open $result_dir/drc.rpt]
set drc_text [read $stream]
close $stream
set drc_count [regexp -all -line {^\s*violation type} $drc_text]
if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    flow_fail "drc.rpt has text but no violation entry"
}
if {$drc_count > 0} {
    flow_fail "$drc_count DRC violations (drc.rpt)"
}

set antenna_count [check_antennas -report_file $result_dir/antenna.rpt]
if {$antenna_count > 0} {
    flow_fail "$antenna_count antenna violations (antenna.rpt)"
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

# Database and DEF are written ahead of extraction, which drops the router's
# patches from the database
write_db $result_dir/$design_name\_final.odb
write_def $result_dir/$design_name\_final.def

# Logic netlist without fill, and the full netlist with supply pins
write_verilog -remove_cells $fill_cells $result_dir/$design_name\_final.v
write_verilog -include_pwr_gnd $result_dir/$design_name\_final_pg.v

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

tee -variable wire_summary {report_wire_length -summary -detailed_route}
set wire_length 0.0
foreach {line length} [regexp -all -inline -line {^Metal[0-9]\s+([0-9.]+)um} $wire_summary] {
    set wire_length [expr {$wire_length + $length}]
}
tee -variable design_area {report_design_area}

# Extracted wires, read back as SPEF for the timer
restore_cut_resistances $tech_lef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/$design_name.spef
read_spef $result_dir/$design_name.spef

# Setup from report_wns and report_tns, hold from report_worst_slack -min,
# at the worse of the two corners
tee -variable final_wns {report_wns -digits 3}
tee -variable final_tns {report_tns -digits 3}
tee -variable final_hold {report_worst_slack -min -digits 3}
tee -variable final_hold_tns {report_tns -min -digits 3}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $result_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $result_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/final_electrical.rpt

# Worst slack, total negative slack and failing endpoints of one corner, from
# the endpoint lines of report_checks
proc corner_slack {corner side} {
    with_output_to_variable lines \
        [list report_checks -path_delay $side -corner $corner -format end \
             -group_path_count 100000 -slack_max 1e9 -digits 4]
    set worst ""
    set total 0.0
    set failing 0
    foreach {line slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)$} $lines] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        flow_fail "no $side paths at the $corner corner"
        set worst 0.0
    }
    return [list $worst $total $failing]
}

set corner_table [format "%-8s %-6s %12s %12s %10s" Corner Check "Worst (ns)" "TNS (ns)" Failing]
foreach corner {slow fast} {
    foreach side {max min} {
        lassign [corner_slack $corner $side] worst total failing
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        append corner_table "\n" [format "%-8s %-6s %12.3f %12.3f %10d" $corner $check $worst $total $failing]
    }
}
puts $corner_table

set report [open $result_dir/finish.rpt w]
puts $report [format "%-28s %s" "DRC violations" $drc_count]
puts $report [format "%-28s %s" "Antenna violations" $antenna_count]
puts $report [format "%-28s %.0f" "Signal wire length (um)" $wire_length]
puts $report [format "%-28s %s" "Setup WNS (ns)" [lindex $final_wns end]]
puts $report [format "%-28s %s" "Setup TNS (ns)" [lindex $final_tns end]]
puts $report [format "%-28s %s" "Hold worst slack (ns)" [lindex $final_hold end]]
puts $report [format "%-28s %s" "Hold TNS (ns)" [lindex $final_hold_tns end]]
puts $report [format "%-28s %s" "Stage time (s)" [expr {[clock seconds] - $stage_start}]]
puts $report ""
puts $report $corner_table
puts $report ""
puts $report [string trim $design_area]
puts $report ""
puts $report [string trim $wire_summary]
close $report

flow_finish finish
