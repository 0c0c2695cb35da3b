# =============================================================================
# tarqeq_gdc_148_layout.sdc  Repair constraints of the 148.5 MHz grade's base
# =============================================================================

# Synthesis, placement, the clock tree, routing and the finishing stage of
# the grade's base revision read this file; sign-off, the views and the
# read-back read tarqeq_gdc_148_func.sdc.
#
# The late pin revision is a change on this base's routed database that
# keeps the read group's pins, cells and most of their wires, and it may
# only size, move and buffer within 1,000 instances and add no flop. So the
# base is built to carry the late budgets on the read group (3.771 ns in,
# 3.098 ns out) with the late change's extraction aim of 0.22 ns on top,
# while its own sign-off keeps 45% and 35%. The write group's pins move in
# the late change, which rebuilds those paths, so they keep the base budgets
# here.

source [file join [file dirname [info script]] tarqeq_gdc_148_func.sdc]

set late_read_input_delay  [expr {3.771 + 0.22}]
set late_read_output_delay [expr {3.098 + 0.22}]

set_input_delay  {*}$core_outside -max $late_read_input_delay  $rd_axi_inputs
set_output_delay {*}$core_outside -max $late_read_output_delay $rd_axi_outputs
