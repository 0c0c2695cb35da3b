# ============================================================================
# compact.tcl  Settings of the compact derivative, tarqeq_gdc_compact
# ============================================================================

# Read after flow/config.tcl when the derivative's make sets FLOW_VARIANT to
# this file. Only what differs from the released block is set here.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 1.6:1 at 58% starting utilization: the error interrupt netlist's
# synthesized cells (591,880 um2) and the macros (1,138,933 um2) over the
# core, on the site and row grid: 4,553 sites by 361 rows
set core_width         2185.44
set core_height        1364.58

# No late revision, so no low-density corner for its pin change
set eco_span           {}

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

# The derivative's own targets for scripts/check_floorplan.py: its core and
# die, its starting utilization (synthesized cells and macros, as for the
# released block), the aspect, and the same 10 points of growth from the
# start to placement that the released bound of 0.62 allows over 0.52
set fpcheck_core_size               {2185.44 1364.58}
set fpcheck_die_size                {2205.60 1387.26}
set fpcheck_utilization             {0.58 0.59}
set fpcheck_placed_utilization_max  0.68
set fpcheck_aspect                  1.6

# ----------------------------------------------------------------------------
# Spine heights
# ----------------------------------------------------------------------------

# Spine B two rows higher than released (100.46 um as laid, against 92.90).
# On the narrower core the first placement's trial global route left 702
# tracks over, 99% of them horizontal in spine B, where the nets that lie
# within the spine need 19% more wire per um of core width than released
# (the coordinate generator's and the bank requests'). Two more rows cut the
# overflow to 170 tracks; spine F gives them up and stays under the 60%
# spine density. Spine A overflowed by 6 tracks and keeps its height.
set spine_min_height   {north_band 30.24 spine_a 90.72 spine_b 98.28 spine_f 30.24}

# ----------------------------------------------------------------------------
# Cell regions
# ----------------------------------------------------------------------------

# At 58% the spine rule leaves spine F and the north band 47 um short of
# their cells at 60% density. The line-use table is the one module that the
# rule counts in spine F while the placer puts it elsewhere: in release
# 1.5's placement of record, 82% of its cell area lay in the east side
# region and 17% in spine F. It is counted there, and the rest of the
# released table is unchanged.
set region_modules {
    {^u_cache_core\.u_bank_array\.g_bank\[[0-3]\]\.}                 {spine_a 1.0}
    {^u_cache_core\.u_bank_array\.g_bank\[[4-7]\]\.}                 {spine_b 1.0}
    {^u_cache_core\.u_(bank_array|xbar)\.}                            {spine_a 0.5 spine_b 0.5}
    {^u_cache_core\.u_(fill_unit|rd_arbiter)\.}                       {north_band 1.0}
    {^u_(mesh_fetch|filter0|filter1|packer|out_fifo|wr_master)\.}      {north_band 1.0}
    {^u_cache_core\.u_line_use\.}                                     {east_side 1.0}
    {^u_(cache_core|coord_gen)\.}                                     {spine_f 1.0}
    {^u_(reg_port|csr|core_reset_sync)\.}                             {west_side 1.0}
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# On the narrower core the grid points of spines A and B fall on macros or
# find the spine packed within reach: trials left rows at (838.1, 1018.7)
# um in spine A and at (862.1, 580.2) and (1738.8, 580.2) um in spine B
# 256 to 277 um from the nearest group, and a pitch of 320 um across did
# not cure spine B. A base group at each of those rows covers it. As in the
# low-power revision, a group without room within a quarter pitch may look
# half a pitch across.
set spare_extra_points    {{838.1 1018.7} {862.1 580.2} {1738.8 580.2}}
set spare_fallback_across 0.5
