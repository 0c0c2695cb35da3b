# =============================================================================
# tarqeq_gdc_shift.sdc  Scan shift mode constraints
# =============================================================================

set core_clk_period 20.000
set reg_clk_period  20.000
set scan_state      1

source [file join [file dirname [info script]] tarqeq_gdc_common.sdc]
