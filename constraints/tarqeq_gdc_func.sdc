# =============================================================================
# tarqeq_gdc_func.sdc  Functional mode constraints
# =============================================================================

set core_clk_period 7.407
set reg_clk_period  20.000
set scan_state      0

source [file join [file dirname [info script]] tarqeq_gdc_common.sdc]
