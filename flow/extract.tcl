# ============================================================================
# extract.tcl  Extraction of the routed DEF for the hand-off SPEF
# ============================================================================
#
# Run by the open extractor that VIEW_EXTRACTOR names (flow/backend.mk), on
# the routed DEF with the kit's LEF views and the platform's extraction
# rules, with the technology LEF's cut resistances:
#
#   EXTRACT_LEFS   technology, cell and macro LEF files
#   EXTRACT_DEF    routed DEF
#   EXTRACT_SPEF   nominal SPEF to write

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/checks.tcl

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

restore_cut_resistances $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
