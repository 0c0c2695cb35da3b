# ============================================================================
# floorplan.tcl  Core outline, macros, pins, scan flops and grid
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(FLOORPLAN_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib_slow
foreach master [lsort -unique [dict values [macro_slot_masters]]] {
    read_lef [macro_view $master lef]
    read_liberty [macro_view $master lib]
}
read_verilog $::env(NETLIST)
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

# Area of the synthesized cells and of the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Site and row grid of the fixed outline
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Macros, pins, scan flops and power grid
# ----------------------------------------------------------------------------

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Checks and results
# ----------------------------------------------------------------------------

check_macro_placement
check_supply_pins
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        flow_fail "power grid $net: $message"
    }
}

set report [open $result_dir/floorplan.rpt w]
puts $report [format "%-28s %12s" "Item" "Value"]
puts $report [format "%-28s %12.1f" "Cell area (um2)" $cell_area]
puts $report [format "%-28s %12.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-28s %12.2f" "Core width (um)" $core_width]
puts $report [format "%-28s %12.2f" "Core height (um)" $core_height]
puts $report [format "%-28s %12.2f" "Die width (um)" $die_ux]
puts $report [format "%-28s %12.2f" "Die height (um)" $die_uy]
puts $report [format "%-28s %12.4f" "Utilization" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.4f" "Aspect (width/height)" [expr {$core_width / $core_height}]]
puts $report ""
puts $report $floorplan_table
puts $report ""
puts $report $scan_swap_table
close $report
puts $floorplan_table

write_db $result_dir/$design_name\_floorplan.odb
write_def $result_dir/$design_name\_floorplan.def
flow_finish floorplan
