# =============================================================================
# tarqeq_gdc_eco_irq.toml  Sign-off of the late revision with the error interrupt
# =============================================================================

include = ["signoff/tarqeq_gdc.limits.toml", "signoff/feeds/tarqeq_gdc_eco_irq.toml"]
design  = "eco/tarqeq_gdc_irq.json"

[files]
synth = "build/irq/synth/tarqeq_gdc.v"
def   = "build/irq/late/tarqeq_gdc_eco_irq_final.def"
gds   = "build/irq/late_gds/tarqeq_gdc_eco_irq.gds"

# =============================================================================
# Power and static IR drop
# =============================================================================

# A parent meets the TopMetal2 straps only at their west and east ends, so
# each rail is fed at both ends of each strap, and the power is drawn at the
# slow corner of the targets. The current-density check runs power and IR
# again with power_corner set to the fast corner, which draws the most.
[vars]
power_corner = "slow_1p08V_125C"

[power]
corner = "$power_corner"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tarqeq_gdc_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tarqeq_gdc_eco_shift.sdc"]

# =============================================================================
# Port budgets of the late revision
# =============================================================================

# The longer top-level wires of the moved write group raise the external
# share of every AXI path: 55% (4.07 ns) in, 45% (3.33 ns) out
[[timing.port]]
name       = ["rd_axi_*", "wr_axi_*"]
modes      = ["func"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 45.0]

# =============================================================================
# Port budgets of the modes that the specification leaves open
# =============================================================================

# In shift the functional ports keep their func budgets, as shares of the
# shift period
[[timing.port]]
name       = ["rd_axi_*", "wr_axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In func the scan ports keep the share that 8 ns takes of the 20 ns shift
# period, on the clock of their chain
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# =============================================================================
# Frozen base
# =============================================================================

# The late revision with the error interrupt is the spare change of the
# base revision with the error interrupt, made on the signed-off late
# revision. Ports, clock tree and gates, the base layers (every cell, fill
# included, in its place), the pins with their shapes and order on each edge
# and the outline stay. Logic is left out of the list because the change
# gives the interrupt level and the VERSION read data a new next state.
[frozen]
start  = "build/eco/tarqeq_gdc_eco_final.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "the interrupt level becomes IRQ_EN and (DONE or RD_ERR or WR_ERR), and VERSION reads 0x0101; spare gates build the new next state and are reconnected in metal"

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement, so the synthesized netlist has scan_in unread and scan_out tied low"

# =============================================================================
# Clock domain crossings
# =============================================================================

# Resets in func: each is released through a two-stage reset synchronizer
# of its own domain
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, asserted at once and released through gdc_reset_sync in each domain"

# Resets in shift: the synchronizers are bypassed so that the ports reach
# every flop
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the tester holds both resets static while it shifts"

# Core reset state as a level in reg_clk, which clears the register port
# logic synchronously
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.stage2"]
to     = ["u_reg_port.u_core_running_sync.stage1"]
reason = "released core reset passed to reg_clk through gdc_sync2, so that both its edges reach the register port on reg_clk edges"

# Register port request, reg_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_level"]
reason = "request level of the four-phase handshake, through gdc_sync2 in core_clk"

# Held write enable, address and write data, stable while the request is high
[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
gated_by = ["u_csr.u_request_sync.stage2"]
reason   = "holding registers load only while no request is pending and are read by the core only after the synchronized request level rises"

# Register port acknowledge, core_clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.acknowledge_level"]
reason = "acknowledge level of the four-phase handshake, through gdc_sync2 in reg_clk"

# Read data, stable while the acknowledge is high
[[crossing]]
scheme   = "qualified"
from     = ["u_csr.read_data"]
gated_by = ["u_reg_port.u_acknowledge_sync.stage2"]
reason   = "read data is held by the core from the access until the request falls, and reg_clk loads it on the synchronized acknowledge"

# Interrupt level, core_clk to reg_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.interrupt_level"]
reason = "interrupt level of frame done and AXI errors, through gdc_sync2 in reg_clk"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["wr_axi_awaddr[0]", "wr_axi_awaddr[1]", "wr_axi_awaddr[2]", "wr_axi_awaddr[3]",
          "wr_axi_awlen[4]", "wr_axi_awlen[5]", "wr_axi_awlen[6]", "wr_axi_awlen[7]"]
reason = "write bursts start on 16-byte boundaries and carry at most 16 beats, so these address and length bits are always 0"
