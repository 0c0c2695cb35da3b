# =============================================================================
# tarqeq_gdc_148_eco_func.sdc  Functional mode of the grade's late pin revision
# =============================================================================

source [file join [file dirname [info script]] tarqeq_gdc_148_func.sdc]
source [file join [file dirname [info script]] tarqeq_gdc_148_eco_ports.sdc]
