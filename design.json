{
  "top": "tarqeq_gdc",
  "files": [
    "rtl/gdc_clock_gate.v",
    "rtl/gdc_sync2.v",
    "rtl/gdc_reset_sync.v",
    "rtl/gdc_sram_1p.v",
    "rtl/gdc_sram_2p.v",
    "rtl/gdc_reg_port.v",
    "rtl/gdc_csr.v",
    "rtl/gdc_mesh_fetch.v",
    "rtl/gdc_coord_gen.v",
    "rtl/gdc_tag_unit.v",
    "rtl/gdc_line_use.v",
    "rtl/gdc_miss_tracker.v",
    "rtl/gdc_req_fifo.v",
    "rtl/gdc_fill_unit.v",
    "rtl/gdc_rd_arbiter.v",
    "rtl/gdc_bank_array.v",
    "rtl/gdc_xbar.v",
    "rtl/gdc_cache_core.v",
    "rtl/gdc_filter.v",
    "rtl/gdc_packer.v",
    "rtl/gdc_out_fifo.v",
    "rtl/gdc_wr_master.v",
    "rtl/tarqeq_gdc.v"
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
    "files": ["tb/gdc_tb_pkg.sv", "tb/gdc_tb_axi_read.sv", "tb/gdc_tb_axi_write.sv", "tb/tarqeq_gdc_tb.sv"],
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
