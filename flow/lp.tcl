# ============================================================================
# lp.tcl  Layout settings of the low-power revision, tarqeq_gdc_lp
# ============================================================================

# Read after flow/config.tcl when the revision's make sets FLOW_VARIANT to
# this file. The outline, macros, pins and power grid stay as released, so
# the revision is a drop-in for tarqeq_gdc_irq; only what differs from the
# released block is set here.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters up to 120 um across fill to the fanout limit of 8. At 60 um
# the tree of core_clk had 1,834 leaf buffers for 6,980 sinks, 3.8 sinks a
# buffer, and 2,288 buffers in all; at 120 um it has 1,156 and 1,488, with
# the same skew, and 1.2 mW less clock power at the slow corner.
set cts_cluster_diameter  120

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The word reuse logic fills spine A further, and a trial left the group at
# x 1,738 um in spine A without room within a quarter pitch, and a row
# 271.9 um from the nearest group. Such a group may look half a pitch across.
set spare_fallback_across 0.5

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Half of the paths with setup slack give it up for smaller cells after the
# tree's repairs. A trial sized 326 cells down and 54 up, and saved 0.18 mW.
set recover_power_percent 50
