# =============================================================================
# tarqeq_gdc_common.sdc  Clocks, ports and exceptions of both modes
# =============================================================================

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_clk_period  [get_ports reg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =============================================================================
# Test controls
# =============================================================================

# Scan enable and test mode are tied off by the mode: 0 in func, 1 in shift
set_case_analysis $scan_state [get_ports scan_en]
# Test mode also selects the reset synchronizer bypass
set_case_analysis $scan_state [get_ports scan_mode]

# =============================================================================
# Port environment and derates
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Every SRAM master has slow, typical and fast views, so no macro takes the
# 10% derate of a typical-only view

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk interfaces
# =============================================================================

set core_outside [at_mean_arrival core_clk]

# AXI read master
set rd_axi_inputs  [get_ports {rd_axi_arready rd_axi_rdata[*] rd_axi_rresp[*] rd_axi_rlast rd_axi_rvalid}]
set rd_axi_outputs [get_ports {rd_axi_araddr[*] rd_axi_arlen[*] rd_axi_arvalid rd_axi_rready}]

set_input_delay  {*}$core_outside -max [expr {0.45 * $core_clk_period}] $rd_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                              $rd_axi_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $core_clk_period}] $rd_axi_outputs
set_output_delay {*}$core_outside -min 0.0                              $rd_axi_outputs

# AXI write master
set wr_axi_inputs  [get_ports {wr_axi_awready wr_axi_wready wr_axi_bresp[*] wr_axi_bvalid}]
set wr_axi_outputs [get_ports {wr_axi_awaddr[*] wr_axi_awlen[*] wr_axi_awvalid wr_axi_wdata[*] wr_axi_wstrb[*] wr_axi_wlast wr_axi_wvalid wr_axi_bready}]

set_input_delay  {*}$core_outside -max [expr {0.45 * $core_clk_period}] $wr_axi_inputs
set_input_delay  {*}$core_outside -min 0.0                              $wr_axi_inputs
set_output_delay {*}$core_outside -max [expr {0.35 * $core_clk_period}] $wr_axi_outputs
set_output_delay {*}$core_outside -min 0.0                              $wr_axi_outputs

# Scan chains 0 to 7
# The scan data pins are timed in func too, where the chains carry no data.
# They keep the share of the period that the shift budget of 8 ns takes of
# 20 ns, so that every scan path stays bounded in both modes.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max [expr {0.40 * $core_clk_period}] $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                              $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                              $core_scan_outputs

# =============================================================================
# reg_clk interfaces
# =============================================================================

set reg_outside [at_mean_arrival reg_clk]

# Register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 8.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 8.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Interrupt
set_output_delay {*}$reg_outside -max 8.0 [get_ports irq]
set_output_delay {*}$reg_outside -min 0.0 [get_ports irq]

# Scan chain 8
set_input_delay  {*}$reg_outside -max [expr {0.40 * $reg_clk_period}] [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_outside -min 0.0                             [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside -min 0.0                             [get_ports {scan_out[8]}]

# =============================================================================
# Asynchronous resets
# =============================================================================

# Both resets assert asynchronously and are released through reset
# synchronizers (bypassed in shift). Bound their wires to one functional
# core_clk period, which each mode's file sets as reset_max_delay, and drop
# the hold check, which has no meaning for an input that no clock launches.
set_max_delay $reset_max_delay -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Hold has no launching clock on the reset ports
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# =============================================================================
# Clock domain crossings
# =============================================================================

# core_clk and reg_clk are asynchronous. Request, acknowledge and interrupt
# cross through two-stage synchronizers, and the held address, write data and
# read data are qualified by them. Bound every crossing to one functional
# core_clk period, which each mode's file sets as crossing_max_delay, so that
# qualified data settles before the synchronized level is seen.
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge, read data and interrupt level
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
