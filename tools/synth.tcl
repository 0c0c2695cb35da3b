# =============================================================================
# synth.tcl  Synthesis of tarqeq_gdc with gatesyn
# =============================================================================

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells come first because the first Liberty sets the units
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# The technology LEF gives the wire estimate in place of a wire load model
read_lef -tech [lindex $env(SYNTH_LEFS) 0]
read_lef -library [lrange $env(SYNTH_LEFS) 1 end]

set_dont_use $env(SYNTH_DONT_USE)

# The kit marks its clock gate dont_use, but the clock gate wrapper
# instantiates it on purpose
unset_dont_use sg13g2_slgcp_1

# =============================================================================
# Design rules
# =============================================================================

# Registers keep their names, polarity and count so that the netlist pairs
# register by register with the RTL in equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module is kept for the per-unit cell count, with logic optimized
# across the borders, and the netlist is written flat
set_keep_hierarchy -all -across

# =============================================================================
# Design and constraints
# =============================================================================

read_rtl -top $top -parameter MISS_DEPTH=$env(MISS_DEPTH) $env(SYNTH_RTL)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree is taken as ideal here rather than added to the input delays
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, also one whose enable is constant
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# =============================================================================
# Synthesis
# =============================================================================

file delete -force $out/stages
synthesize -stages $out/stages

# =============================================================================
# Reports and netlist
# =============================================================================

report_results          > $out/results.rpt
report_estimate         > $out/estimate.rpt
report_cell_usage       > $out/cells_by_module.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt

write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
