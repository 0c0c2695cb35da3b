# =============================================================================
# tarqeq_gdc_148_shift.sdc  Scan shift mode of the 148.5 MHz grade
# =============================================================================

set core_clk_period 20.000
set reg_clk_period  20.000
set scan_state      1

# Crossing and reset bounds: one functional core_clk period of this grade,
# as in the functional mode
set crossing_max_delay 6.734
set reset_max_delay    6.734

source [file join [file dirname [info script]] tarqeq_gdc_common.sdc]
