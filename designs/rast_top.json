{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_sram_512x64.sv",
    "rtl/rast_sram_2p_512x16.sv",
    "rtl/rast_tile_fifo.sv",
    "rtl/rast_tile_axis.sv",
    "rtl/rast_tile_divider.sv",
    "rtl/rast_tile_bank.sv",
    "rtl/rast_tile_result.sv",
    "rtl/rast_tile.sv",
    "rtl/rast_sample_in.sv",
    "rtl/rast_former.sv",
    "rtl/rast_binner.sv",
    "rtl/rast_piece_store.sv",
    "rtl/rast_replay.sv",
    "rtl/rast_walker.sv",
    "rtl/rast_capture.sv",
    "rtl/rast_merge.sv",
    "rtl/rast_image_store.sv",
    "rtl/rast_readout.sv",
    "rtl/rast_reg_port.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rast_top_tb",
    "files": ["tb/rast_model_pkg.sv", "tb/rast_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=slow", "+test=rates", "+test=fade", "+test=geometry +seed=1", "+test=engines +seed=2",
                 "+test=reg_cut_core", "+test=reg_cut_port", "+test=reset_traffic +seed=3",
                 "+test=reg_cut_core +reg_phase_ps=13700", "+test=reset_traffic +seed=4 +reg_phase_ps=9300",
                 "+test=geometry +seed=5 +reg_phase_ps=17100"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rast_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist", "rast_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rast_top/config.mk", "sdc": ["flow/sdc/rast_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
