# ============================================================================
# pnr_hooks.tcl  Router settings of its own, by flow stage
# ============================================================================

# Crosstalk cures add buffers that no limit asks for
set_signoff_parts -noise_cures 0

if {$flow_stage eq "cts"} {
    lappend cts_tool_options -max_skew $cts_max_skew
}
