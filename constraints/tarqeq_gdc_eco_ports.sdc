# =============================================================================
# tarqeq_gdc_eco_ports.sdc  AXI budgets of the late pin revision
# =============================================================================

# The longer top-level wires to the moved write pins take a larger share of
# the period outside the block. Each set_input_delay and set_output_delay
# below replaces the base budget of the same port and clock.

# AXI read master
set_input_delay  {*}$core_outside -max [expr {0.55 * $core_clk_period}] $rd_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                              $rd_axi_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_clk_period}] $rd_axi_outputs
set_output_delay {*}$core_outside -min 0.0                              $rd_axi_outputs

# AXI write master
set_input_delay  {*}$core_outside -max [expr {0.55 * $core_clk_period}] $wr_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                              $wr_axi_inputs
set_output_delay {*}$core_outside -max [expr {0.45 * $core_clk_period}] $wr_axi_outputs
set_output_delay {*}$core_outside -min 0.0                              $wr_axi_outputs
