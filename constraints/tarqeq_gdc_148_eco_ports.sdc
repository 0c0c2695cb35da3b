# =============================================================================
# tarqeq_gdc_148_eco_ports.sdc  AXI budgets of the grade's late pin revision
# =============================================================================

# The late floorplan adds 0.741 ns of top-level wire to every AXI path in
# both directions (10% of the 135 MHz grade's 7.407 ns period). Wire does not
# scale with the clock, so the late budgets are the base budgets of this
# grade (45% in, 35% out of 6.734 ns) plus that wire, in nanoseconds:
# 3.030 + 0.741 = 3.771 ns in, 2.357 + 0.741 = 3.098 ns out. Each
# set_input_delay and set_output_delay below replaces the base budget of the
# same port and clock.

set late_axi_input_delay  3.771
set late_axi_output_delay 3.098

# AXI read master
set_input_delay  {*}$core_outside -max $late_axi_input_delay  $rd_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                    $rd_axi_inputs
set_output_delay {*}$core_outside -max $late_axi_output_delay $rd_axi_outputs
set_output_delay {*}$core_outside -min 0.0                    $rd_axi_outputs

# AXI write master
set_input_delay  {*}$core_outside -max $late_axi_input_delay  $wr_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                    $wr_axi_inputs
set_output_delay {*}$core_outside -max $late_axi_output_delay $wr_axi_outputs
set_output_delay {*}$core_outside -min 0.0                    $wr_axi_outputs
