{
  "top": "tarqeq_gdc",
  "files": [
    "build/irq/src/rtl/gdc_clock_gate.v",
    "build/irq/src/rtl/gdc_sync2.v",
    "build/irq/src/rtl/gdc_reset_sync.v",
    "build/irq/src/rtl/gdc_sram_1p.v",
    "build/irq/src/rtl/gdc_sram_2p.v",
    "build/irq/src/rtl/gdc_reg_port.v",
    "build/irq/src/rtl/gdc_csr.v",
    "build/irq/src/rtl/gdc_mesh_fetch.v",
    "build/irq/src/rtl/gdc_coord_gen.v",
    "build/irq/src/rtl/gdc_tag_unit.v",
    "build/irq/src/rtl/gdc_line_use.v",
    "build/irq/src/rtl/gdc_miss_tracker.v",
    "build/irq/src/rtl/gdc_req_fifo.v",
    "build/irq/src/rtl/gdc_fill_unit.v",
    "build/irq/src/rtl/gdc_rd_arbiter.v",
    "build/irq/src/rtl/gdc_bank_array.v",
    "build/irq/src/rtl/gdc_xbar.v",
    "build/irq/src/rtl/gdc_cache_core.v",
    "build/irq/src/rtl/gdc_filter.v",
    "build/irq/src/rtl/gdc_packer.v",
    "build/irq/src/rtl/gdc_out_fifo.v",
    "build/irq/src/rtl/gdc_wr_master.v",
    "build/irq/src/rtl/tarqeq_gdc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tarqeq_gdc_tb",
    "files": ["build/irq/src/tb/gdc_tb_pkg.sv", "build/irq/src/tb/gdc_tb_axi_read.sv", "build/irq/src/tb/gdc_tb_axi_write.sv", "build/irq/src/tb/tarqeq_gdc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=stalls", "+test=gapless", "+test=errors",
                 "+test=edges", "+test=wide", "+test=rotate90 +case=rotate90hits", "+test=missheavy",
                 "+test=registers", "+test=resets", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/gdc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/tarqeq_gdc_func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
