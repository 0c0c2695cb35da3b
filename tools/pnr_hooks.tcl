# ============================================================================
# pnr_hooks.tcl  Router settings of its own, by flow stage
# ============================================================================

# Crosstalk cures add buffers that no limit asks for
set_signoff_parts -noise_cures 0

if {$flow_stage eq "cts"} {
    lappend cts_tool_options -max_skew $cts_max_skew
}

# Late revision as a metal-only change: detailed routing of the nets whose
# pins moved or whose spare cells were reconnected, with antennas cured by
# metal bridges alone, so that no diode or repeater is added
if {$flow_stage eq "eco"} {
    proc eco_route_metal {drc_report} {
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -bridge_antennas
    }
}
