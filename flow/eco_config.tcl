# ============================================================================
# eco_config.tcl  Settings of the late pin revision
# ============================================================================

set eco_design_name     tarqeq_gdc_eco

# Write group span on the north edge, in um at the reference core width. It
# lies over the north band's low-density corner kept for the late change.
set eco_write_span      {10.0 450.0}

# Setup aim of each moved port's worst path on the flow's extraction, in ns:
# the largest gap between the flow's extraction and sign-off's over the AXI
# input endpoints within 0.5 ns of failing, 0.12 ns on the late revision of
# run eco-signoff-02, plus 0.10 ns wanted at sign-off. A port below it gets
# a spare buffer as a repeater, in up to eco_spare_rounds rounds.
set eco_setup_aim       0.22
set eco_spare_rounds    3

# A trial may set another aim, to see the repeaters at work
if {[info exists ::env(ECO_SETUP_AIM)]} {
    set eco_setup_aim $::env(ECO_SETUP_AIM)
}

# Longest wire in um from a moved input pin to its first cell; a longer one
# gets a spare buffer as a repeater near the pin. Empty for no limit.
set eco_pin_wire_limit  ""
if {[info exists ::env(ECO_PIN_WIRE_LIMIT)]} {
    set eco_pin_wire_limit $::env(ECO_PIN_WIRE_LIMIT)
}
