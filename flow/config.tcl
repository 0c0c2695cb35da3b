# ============================================================================
# config.tcl  Layout settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

set design_name        tarqeq_gdc
set platform_dir       $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir           $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef           $platform_dir/lef/sg13g2_tech.lef
set cell_lef           $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow      $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_corner       slow_1p08V_125C
set site_name          CoreSite

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core outline fixed at RTL freeze, so that later changes cannot move it.
# It holds the frozen RTL's cells and macros at 52% utilization with an
# aspect of 1.6, on the site and row grid.
set core_width         2305.44
set core_height        1440.18
set core_margin_x      10.08
set core_margin_y      11.34

# Vertical spaces between macro rows and cell regions
set macro_halo         20.0

# Rows are cut this far above and below every macro. A cell row flipped so that its
# N-well faces an SRAM's pin edge left 2.18 um of P-well there, and the kit's
# rule NW.b1 (1.8 um between N-wells of different nets) failed at two spots
set macro_row_gap      2.5
set channel_width      180.0
set spine_density      0.60

# Least spine heights. Spines A and B carry the crossbar's horizontal wires
# between the bank pins, which a trial global route found short of tracks
# at 51 um.
set spine_min_height   {north_band 30.24 spine_a 90.72 spine_b 90.72 spine_f 30.24}

# Macro slots: slot, master, instance name pattern. Data bank b holds row
# parity b / 4 and word column b % 4.
set macro_slots {
    out_fifo   RM_IHPSG13_1P_64x64_c2_bm_bist   {^u_out_fifo\.}
    mesh_buf   RM_IHPSG13_1P_256x32_c2_bm_bist  {^u_mesh_fetch\.}
    bank_e0    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[0\]\.}
    bank_e1    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[1\]\.}
    bank_e2    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[2\]\.}
    bank_e3    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[3\]\.}
    bank_o0    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[4\]\.}
    bank_o1    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[5\]\.}
    bank_o2    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[6\]\.}
    bank_o3    RM_IHPSG13_1P_256x64_c2_bm_bist  {^u_cache_core\.u_bank_array\.g_bank\[7\]\.}
    tag_0      RM_IHPSG13_1P_64x64_c2_bm_bist   {^u_cache_core\.u_tag_unit\.u_tag_bank0\.}
    tag_1      RM_IHPSG13_1P_64x64_c2_bm_bist   {^u_cache_core\.u_tag_unit\.u_tag_bank1\.}
    req_fifo_0 RM_IHPSG13_2P_256x32_c2_bm_bist  {^u_cache_core\.u_req_fifo0\.}
    req_fifo_1 RM_IHPSG13_2P_256x32_c2_bm_bist  {^u_cache_core\.u_req_fifo1\.}
}

# Floorplan stack from north to south. A row lists its slots with the
# column side (west or east), the edge they align to (inner is the centre
# channel, outer the far edge of the bank column) and an offset in um.
set floorplan_stack {
    {spine north_band}
    {row   north   MX {out_fifo west inner 20.0} {mesh_buf east outer 0.0}}
    {row   even01  R0 {bank_e0 west inner 0.0} {bank_e1 east inner 0.0}}
    {spine spine_a}
    {row   even23  MX {bank_e2 west inner 0.0} {bank_e3 east inner 0.0}}
    {row   odd01   R0 {bank_o0 west inner 0.0} {bank_o1 east inner 0.0}}
    {spine spine_b}
    {row   odd23   MX {bank_o2 west inner 0.0} {bank_o3 east inner 0.0}}
    {row   tag     R0 {tag_0 west inner 0.0} {tag_1 east inner 0.0}}
    {spine spine_f}
    {row   fifo    MX {req_fifo_0 west inner 0.0} {req_fifo_1 east inner 0.0}}
}

# Soft blockages where spines A and B meet the centre channel keep the
# placer's cells off the mouths, which a trial global route found short of
# horizontal tracks
set mouth_spines       {spine_a spine_b}
set mouth_width        150.0

# The north-west corner of the north band stays at low density, as room for
# the buffers of the late pin change. Span in um at the reference width.
set eco_span           {0.0 450.0}
set eco_density        30

# Cell regions by instance name pattern, first match, with the share of
# each region
set region_modules {
    {^u_cache_core\.u_bank_array\.g_bank\[[0-3]\]\.}                 {spine_a 1.0}
    {^u_cache_core\.u_bank_array\.g_bank\[[4-7]\]\.}                 {spine_b 1.0}
    {^u_cache_core\.u_(bank_array|xbar)\.}                            {spine_a 0.5 spine_b 0.5}
    {^u_cache_core\.u_(fill_unit|rd_arbiter)\.}                       {north_band 1.0}
    {^u_(mesh_fetch|filter0|filter1|packer|out_fifo|wr_master)\.}      {north_band 1.0}
    {^u_(cache_core|coord_gen)\.}                                     {spine_f 1.0}
    {^u_(reg_port|csr|core_reset_sync)\.}                             {west_side 1.0}
}

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------

# Metal1 to Metal5 share the cell grid, 0.48 um across and 0.42 um along rows
set track_pitch_x      0.48
set track_pitch_y      0.42
set signal_layers      Metal1-Metal5
set signal_layer_max   Metal5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical    Metal4
set pin_layer_horizontal  Metal3

# North edge spans in um at the reference core width of 2280 um
set pin_reference_width   2280.0
set pin_write_span        {450.0 950.0}
set pin_read_span         {1000.0 1500.0}

# West edge span as a share of the core height
set pin_west_span         {0.35 0.65}

# South edge: clock and reset at the centre, scan in the west gap
set pin_south_centre      {core_clk core_rst_n scan_en scan_mode}
set pin_south_pitch       4.8
set pin_scan_start        20.16

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.44
set top1_width            2.2
set top1_pitch            75.6
set top1_offset           13.6
set top2_width            2.2
set top2_pitch            75.6
set top2_offset           13.6
set macro_m5_width        2.0
set macro_m5_pitch        20.0
set macro_m5_offset       6.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains_core      8
set scan_chain_reg        8
set scan_band_height      22.68
set scan_sync_pattern     {sync[^.]*\.stage1}
set scan_enable_fanout    8
set scan_enable_buffers   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Delay cells wait for hold repair behind the clock tree
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}
set place_density         0.60
set place_seed            1
set wns_target            -0.37

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaf clusters of 8 meet the fanout limit of 8 in the cell library; the
# cluster diameter and the skew bound are in um and ns
set cts_cluster_size      8
set cts_cluster_diameter  60
set cts_max_skew          0.30

# Share of the paths with setup slack that power recovery may size down
# after the tree's repairs, in percent; 0 leaves every size as repaired
set recover_power_percent 0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of spare cells on a staggered grid over the standard-cell rows, for a
# change after the base layers are frozen (specification, section ECO
# readiness). A grid point inside a macro or blockage takes the nearest free
# row span within half a pitch up or down and a quarter pitch across, or is
# dropped. Pitches are on the site and row grid: 800 sites, 30 rows.
set spare_pitch_x        384.0
set spare_pitch_y        113.4

# Where the data flow puts a late change, the grid is twice as dense across:
# bins of half a pitch by a pitch that hold at least spare_dense_cells cells
# of these modules, and the rows within spare_north_depth um of the north
# edge, where the AXI pins lie
set spare_dense_modules  {u_wr_master.* u_packer.* u_cache_core.u_xbar.*}
set spare_dense_cells    80
set spare_north_depth    90.0

# Cells of each group; dense groups add spare_dense_extra. Inputs are tied
# low by tie cells of at most spare_tie_fanout pins each.
set spare_group_cells    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd3_1 sg13g2_inv_2
                          sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
                          sg13g2_xor2_1 sg13g2_mux2_1}
set spare_dense_extra    {sg13g2_buf_4 sg13g2_dlygate4sd3_1}
set spare_tie_cell       sg13g2_tielo
set spare_tie_fanout     8

# Every standard-cell row lies within this Manhattan distance, in um, of the
# centre of a group
set spare_reach          250.0
# A group with no room within a quarter pitch across may look this many
# pitches across; 0 drops it
set spare_fallback_across 0
# Points added after the grid, each {x y} in um, for a base group each; a
# derivative names them where its packed spines leave rows beyond the reach
set spare_extra_points   {}

# ----------------------------------------------------------------------------
# Derivative settings
# ----------------------------------------------------------------------------

# A derivative of the block keeps its own settings in a file that FLOW_VARIANT
# names; it is read last and overrides the settings above. The released
# revisions name none.
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source $::env(FLOW_VARIANT)
}
