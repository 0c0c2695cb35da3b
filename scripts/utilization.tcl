# ============================================================================
# utilization.tcl  Cell and macro area over the core area
# ============================================================================

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill cells take no part. Antenna diodes, ties and the clock tree do.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_count == 0} {
    puts "utilization: no core or no cells in $::env(LAYOUT_ODB)"
    exit 1
}

# ----------------------------------------------------------------------------
# Figure
# ----------------------------------------------------------------------------

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "%-24s %12d %14.1f" "Standard cells" $cell_count $cell_area]
puts [format "%-24s %12d %14.1f" "Macros" $macro_count $macro_area]
puts [format "%-24s %12s %14.1f" "Core" "" $core_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
