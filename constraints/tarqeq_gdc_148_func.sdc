# =============================================================================
# tarqeq_gdc_148_func.sdc  Functional mode of the 148.5 MHz grade
# =============================================================================

set core_clk_period 6.734
set reg_clk_period  20.000
set scan_state      0

# Crossing and reset bounds: one functional core_clk period of this grade.
# The synchronizers and the reset release need no longer bound: a qualified
# word is loaded at least two core_clk edges after its request level, so one
# period covers its settling.
set crossing_max_delay 6.734
set reset_max_delay    6.734

source [file join [file dirname [info script]] tarqeq_gdc_common.sdc]
