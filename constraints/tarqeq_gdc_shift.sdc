# =============================================================================
# tarqeq_gdc_shift.sdc  Scan shift mode constraints
# =============================================================================

set core_clk_period 20.000
set reg_clk_period  20.000
set scan_state      1

# Crossing and reset bounds: one functional core_clk period of the 135 MHz
# grade, in both modes
set crossing_max_delay 7.407
set reset_max_delay    7.407

source [file join [file dirname [info script]] tarqeq_gdc_common.sdc]
