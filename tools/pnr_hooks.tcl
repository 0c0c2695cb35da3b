# ============================================================================
# pnr_hooks.tcl  Router settings of its own, by flow stage
# ============================================================================

# Crosstalk cures add buffers that no limit asks for
set_signoff_parts -noise_cures 0

if {$flow_stage eq "cts"} {
    lappend cts_tool_options -max_skew $cts_max_skew
}

# Late revision: rounds of repair on extracted wires that route and extract
# again and take back a round that loses. Setup repair only sizes and
# buffers, so that no logic is rebuilt and no register is copied.
if {$flow_stage eq "eco"} {
    proc eco_repair_extracted {setup_margin hold_margin rounds extract_args} {
        repair_routed_timing -rounds $rounds \
            -setup_margin $setup_margin -hold_margin $hold_margin \
            -extract_args [concat -exact $extract_args] \
            -repair_args [list -sequence {size buffer} -skip_last_gasp -copy_registers off] \
            -hold_args [list -copy_registers off]
    }
}
