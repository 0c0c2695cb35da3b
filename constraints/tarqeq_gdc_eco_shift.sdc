# =============================================================================
# tarqeq_gdc_eco_shift.sdc  Scan shift mode of the late pin revision
# =============================================================================

source [file join [file dirname [info script]] tarqeq_gdc_shift.sdc]
source [file join [file dirname [info script]] tarqeq_gdc_eco_ports.sdc]
