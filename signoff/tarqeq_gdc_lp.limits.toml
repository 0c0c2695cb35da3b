# Tarqeq-GDC sign-off limits of the low-power revision, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # TopMetal1 and TopMetal2 carry power

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.407                 # 135 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 20.0                  # scan shift at 50 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 20.0                  # register port at 50 MHz
uncertainty_ns = [0.05, 0.22]

# Ports
[[timing.port]]
name = ["rd_axi_*", "wr_axi_*"]
modes = ["func"]
input_pct = [0.0, 45.0]           # read data and write response, 3.33 ns
output_pct = [0.0, 35.0]          # address and write data, 2.59 ns

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Goals
[[goal]]
figure = "bench_samples_per_cycle"   # FIGURE samples_per_cycle of the fisheye workload
min = 1.4

[[goal]]
figure = "macro_area_um2"            # the 14 SRAM macros
min = 1138900

[[goal]]
figure = "die_area_um2"              # 1.6:1 outline at 52% starting utilization, fixed at RTL freeze
min = 3370000
max = 3403000
