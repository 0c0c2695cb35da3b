# ============================================================================
# path_classes.tcl  Setup slack by path class at the slow corner
# ============================================================================
#
# Reads a placed or routed database with the slow corner's views and an SDC,
# and writes the worst setup slack of each path class, with the count of
# failing endpoints and the worst path's start and end:
#
#   CLASS_ODB      database
#   CLASS_SDC      functional SDC (sign-off budgets)
#   CLASS_SPEF     optional: extracted wires; else placement estimates
#   CLASS_LATE_SDC optional: the late floorplan's SDC, read on top to time
#                  the AXI ports again at its budgets
#   CLASS_REPORT   report file
#
# A class that matches no path is an error: every class exists in the design.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl
set_thread_count $::env(THREADS)

read_liberty $cell_lib_slow
foreach master [lsort -unique [dict values [macro_slot_masters]]] {
    read_liberty [macro_view $master lib]
}
read_db $::env(CLASS_ODB)
set block [ord::get_db_block]

set routed [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(CLASS_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(CLASS_SPEF)
} else {
    apply_wire_rc {} slow
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Cells of each kind
# ----------------------------------------------------------------------------

proc cells_of {kind pattern what} {
    set cells [get_cells -quiet -filter "ref_name =~ $kind" $pattern]
    if {[llength $cells] == 0} {
        flow_fail "path classes: no $what found"
    }
    return $cells
}

set flop_cells      [cells_of {sg13g2_*df*} * flops]
set sram_cells      [cells_of {RM_IHPSG13_*} * SRAMs]
set tag_sram_cells  [cells_of {RM_IHPSG13_*} {u_cache_core.u_tag_unit.*} "tag SRAMs"]
set gate_cells      [cells_of {sg13g2_slgcp_*} * "clock gates"]
set coord_flops     [cells_of {sg13g2_*df*} {u_coord_gen.*} "coordinate generator flops"]
set tag_flops       [cells_of {sg13g2_*df*} {u_cache_core.u_tag_unit.*} "tag unit flops"]
set reset_sync      [cells_of {sg13g2_*df*} {u_core_reset_sync.stage2*} "core reset synchronizer"]
set gate_enables    [get_pins -of_objects $gate_cells -filter "direction == input && name == GATE"]
set flop_data       [get_pins -of_objects $flop_cells -filter "direction == input && name == D"]
set flop_resets     [get_pins -of_objects $flop_cells -filter "direction == input && name == RESET_B"]
set axi_inputs      [get_ports {rd_axi_arready rd_axi_rdata[*] rd_axi_rresp[*] rd_axi_rlast rd_axi_rvalid
                                wr_axi_awready wr_axi_wready wr_axi_bresp[*] wr_axi_bvalid}]
set read_inputs     [get_ports {rd_axi_arready rd_axi_rdata[*] rd_axi_rresp[*] rd_axi_rlast rd_axi_rvalid}]
set axi_outputs     [get_ports {rd_axi_araddr[*] rd_axi_arlen[*] rd_axi_arvalid rd_axi_rready
                                wr_axi_awaddr[*] wr_axi_awlen[*] wr_axi_awvalid wr_axi_wdata[*] wr_axi_wstrb[*]
                                wr_axi_wlast wr_axi_wvalid wr_axi_bready}]

# ----------------------------------------------------------------------------
# Classes: name, then the arguments of find_timing_paths
# ----------------------------------------------------------------------------

set classes [list \
    "register to register, coordinate generator" [list -from $coord_flops -to $flop_data] \
    "register to register, all"                  [list -from $flop_cells -to $flop_data] \
    "SRAM outputs"                               [list -from $sram_cells] \
    "SRAM inputs"                                [list -to $sram_cells] \
    "AXI inputs"                                 [list -from $axi_inputs] \
    "AXI outputs"                                [list -to $axi_outputs] \
    "register port, reg_clk to core_clk"         [list -from [get_clocks reg_clk] -to [get_clocks core_clk]] \
    "register port, core_clk to reg_clk"         [list -from [get_clocks core_clk] -to [get_clocks reg_clk]] \
    "reset recovery, core reset"                 [list -from $reset_sync -to $flop_resets] \
    "clock-gate enables"                         [list -to $gate_enables] \
    "hit, conflict and stall decision"           [list -from [concat $tag_flops $tag_sram_cells]] \
]

proc class_row {name arguments} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -sort_by_slack {*}$arguments]
    if {[llength $paths] == 0} {
        flow_fail "path classes: no path in class '$name'"
        return [format "%-44s %9s %7s %7s  %s" $name - - - "no path"]
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[$path slack] < 0.0} {
            incr failing
        }
    }
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    return [format "%-44s %9.3f %7d %7d  %s -> %s" $name [sta::time_sta_ui [$worst slack]] \
                [llength $paths] $failing $start $end]
}

set report [open $::env(CLASS_REPORT) w]
puts $report "Setup slack by path class, slow corner, [expr {$routed ? {extracted wires} : {placement estimates, ideal clocks}}]"
puts $report "Database $::env(CLASS_ODB)"
puts $report "SDC      $::env(CLASS_SDC)"
puts $report ""
puts $report [format "%-44s %9s %7s %7s  %s" Class "WNS (ns)" Ends Failing "Worst path"]
foreach {name arguments} $classes {
    puts $report [class_row $name $arguments]
}

# The read inputs again, with the late floorplan's SDC read on top
if {[info exists ::env(CLASS_LATE_SDC)] && $::env(CLASS_LATE_SDC) ne ""} {
    read_sdc $::env(CLASS_LATE_SDC)
    if {$routed} {
        set_propagated_clock [all_clocks]
    }
    puts $report ""
    puts $report "SDC      $::env(CLASS_LATE_SDC)"
    puts $report [class_row "AXI read inputs, late budget" [list -from $read_inputs]]
    puts $report [class_row "AXI inputs, late budget" [list -from $axi_inputs]]
    puts $report [class_row "AXI outputs, late budget" [list -to $axi_outputs]]
}
close $report
puts [exec cat $::env(CLASS_REPORT)]
flow_finish path_classes
