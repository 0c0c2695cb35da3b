# =============================================================================
# tarqeq_gdc_eco_func.sdc  Functional mode of the late pin revision
# =============================================================================

source [file join [file dirname [info script]] tarqeq_gdc_func.sdc]
source [file join [file dirname [info script]] tarqeq_gdc_eco_ports.sdc]
