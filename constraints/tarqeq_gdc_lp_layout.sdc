# =============================================================================
# tarqeq_gdc_lp_layout.sdc  Repair constraints of the low-power base
# =============================================================================

# Placement, the clock tree, routing and the finishing stage of
# tarqeq_gdc_lp read this file; sign-off, the views and the read-back read
# tarqeq_gdc_func.sdc.
#
# tarqeq_gdc_lp_eco is the late pin change on this base's routed database,
# which keeps the read group's pins, cells and most of their wires and may
# only size, move and buffer within 1,000 instances. So the base is built to
# carry the late budgets on the read group (55% in, 45% out of 7.407 ns)
# with the late change's extraction aim of 0.22 ns on top, while its own
# sign-off keeps 45% and 35%. The write group's pins move in the late
# change, which rebuilds those paths, so they keep the base budgets here.

source [file join [file dirname [info script]] tarqeq_gdc_func.sdc]

set late_read_input_delay  [expr {0.55 * $core_clk_period + 0.22}]
set late_read_output_delay [expr {0.45 * $core_clk_period + 0.22}]

set_input_delay  {*}$core_outside -max $late_read_input_delay  $rd_axi_inputs
set_output_delay {*}$core_outside -max $late_read_output_delay $rd_axi_outputs
