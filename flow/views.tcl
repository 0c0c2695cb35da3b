# ============================================================================
# views.tcl  Abstract, timing views and hand-off files
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

set result_dir $::env(VIEWS_DIR)
file mkdir $result_dir
set_thread_count $::env(THREADS)

# One corner per session, because with several corners loaded a timing
# model takes the slow corner's clock-to-output at the fast corner too.
# The sessions of the abstract and the shift constraints load the typical
# corner.
set view $::env(VIEW)
if {$view in {abstract shift}} {
    set corner typ
} else {
    set corner $view
}
foreach library $::env(LIBS_[string toupper $corner]) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $result_dir/$design_name\_$corner.spef

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

if {$view ni {abstract shift}} {
    # The model leaves out the drivers of the inputs, because the timing
    # model would count the clock port's driver into every arc
    rename set_driving_cell {}
    proc set_driving_cell {args} {}

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]

    write_timing_model -library_name $design_name\_$corner -cell_name $design_name \
        $result_dir/$design_name\_$corner.lib

    flow_finish "views $corner"
    exit
}

# ----------------------------------------------------------------------------
# Scan shift constraints
# ----------------------------------------------------------------------------

# Port delays of the shift mode also follow the built tree, so they are
# written from a session of their own
if {$view eq "shift"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_SHIFT)
    set_propagated_clock [all_clocks]
    write_sdc $result_dir/$design_name\_shift.sdc
    flow_finish "views shift"
    exit
}

# ----------------------------------------------------------------------------
# Abstract, constraints and netlists
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, so a parent reaches the
# block only at its pins
write_abstract_lef -bloat_occupied_layers $result_dir/$design_name.lef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_sdc $result_dir/$design_name\_func.sdc

write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
    $result_dir/$design_name.v
write_verilog -include_pwr_gnd $result_dir/$design_name\_pg.v

flow_finish "views abstract"
