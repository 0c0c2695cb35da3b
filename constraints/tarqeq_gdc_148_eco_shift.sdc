# =============================================================================
# tarqeq_gdc_148_eco_shift.sdc  Scan shift mode of the grade's late pin revision
# =============================================================================

# In shift the late budgets are the released late revision's shares of the
# 20 ns shift period
source [file join [file dirname [info script]] tarqeq_gdc_148_shift.sdc]
source [file join [file dirname [info script]] tarqeq_gdc_eco_ports.sdc]
