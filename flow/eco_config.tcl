# ============================================================================
# eco_config.tcl  Settings of the late pin revision
# ============================================================================

set eco_design_name     tarqeq_gdc_eco

# Write group span on the north edge, in um at the reference core width. It
# lies over the north band's low-density corner kept for the ECO's buffers.
set eco_write_span      {10.0 450.0}

# Most instances that the ECO may add, resize or move
set eco_instance_limit  1000

# Repair aims, in ns. The setup aim is the largest gap between the flow's
# extraction and sign-off's over the AXI input endpoints within 0.5 ns of
# failing, 0.12 ns on the late revision of run eco-signoff-02, plus 0.10 ns
# wanted at sign-off. Hold keeps a margin for the same reason.
set eco_setup_margin    0.22
set eco_hold_margin     0.10
set eco_repair_rounds   3
