# ============================================================================
# place.tcl  Scan stitching, global and detailed placement
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(PLACE_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Floorplan, libraries and constraints
# ----------------------------------------------------------------------------

read_db $::env(FLOORPLAN_DIR)/$design_name\_floorplan.odb
read_liberty $cell_lib_slow
foreach master [lsort -unique [dict values [macro_slot_masters]]] {
    read_liberty [macro_view $master lib]
}

tee -variable sdc_messages [list read_sdc $::env(SDC_FUNC)]
check_sdc_messages $sdc_messages func

apply_wire_rc {} slow
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A first placement gives the locations that order the chains
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup
source $flow_dir/tie_merge.tcl
source $flow_dir/scan_enable.tcl
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
    flow_fail "placement: $message"
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full -digits 3 -fields {fanout capacitance} > $result_dir/setup_paths.rpt
check_unconstrained_endpoints $result_dir/unconstrained.rpt func

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

source $::env(FLOORPLAN_DIR)/regions.tcl

# Soft and partial blockages leave their area free
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend blocked [[$blockage getBBox] getBox]
    }
}

proc overlap {box lx ly ux uy} {
    lassign $box blx bly bux buy
    set width [expr {min($ux, $bux) - max($lx, $blx)}]
    set height [expr {min($uy, $buy) - max($ly, $bly)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {double($width) * $height}]
}

set density_table [format "%-12s %12s %12s %8s" Region "Cells um2" "Free um2" Density]
foreach region $region_boxes {
    lassign $region name lx ly ux uy
    set box [lmap value [list $lx $ly $ux $uy] {expr {round($value * $dbu)}}]
    set cells 0.0
    set taken 0.0
    foreach inst [$block getInsts] {
        set bbox [$inst getBBox]
        set area [overlap $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$area == 0.0} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set taken [expr {$taken + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    foreach blockage $blocked {
        set taken [expr {$taken + [overlap $box [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]]}]
    }
    set free [expr {[overlap $box {*}$box] - $taken}]
    append density_table "\n" [format "%-12s %12.0f %12.0f %8.3f" $name [expr {$cells / $dbu / $dbu}] \
        [expr {$free / $dbu / $dbu}] [expr {$free > 0 ? $cells / $free : 0.0}]]
}

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macro_placement
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        flow_fail "power grid $net: $message"
    }
}

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cell_count
    }
}

set report [open $result_dir/place.rpt w]
puts $report [format "%-28s %12s" Item Value]
puts $report [format "%-28s %12d" "Cells" $cell_count]
puts $report [format "%-28s %12.1f" "Cell area (um2)" $cell_area]
puts $report [format "%-28s %12.3f" "Setup WNS (ns)" $wns]
puts $report [format "%-28s %12.3f" "Setup TNS (ns)" $tns]
puts $report [format "%-28s %12.3f" "WNS target (ns)" $wns_target]
puts $report [format "%-28s %12s" "WNS target met" [expr {$wns >= $wns_target ? "yes" : "no"}]]
puts $report ""
puts $report $density_table
puts $report ""
puts $report $chain_table
puts $report ""
puts $report $sync_table
puts $report ""
puts $report $scan_enable_table
close $report
puts $density_table
puts [format "Setup WNS %.3f ns, TNS %.3f ns (target WNS %.2f ns)" $wns $tns $wns_target]

write_db $result_dir/$design_name\_placed.odb
write_def $result_dir/$design_name\_placed.def
write_verilog $result_dir/$design_name\_placed.v
flow_finish place
