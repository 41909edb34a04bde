{
  "top": "rast_tile",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_tile_fifo.sv",
    "rtl/rast_tile_axis.sv",
    "rtl/rast_tile_divider.sv",
    "rtl/rast_tile_bank.sv",
    "rtl/rast_tile_result.sv",
    "rtl/rast_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.70, "target_ns": 8.70}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rast_tile_tb",
    "files": ["tb/rast_model_pkg.sv", "tb/rast_tile_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=edges", "+test=credits +seed=1", "+test=credits +seed=2", "+test=credits +seed=3", "+test=saturate", "+test=tiles", "+test=reset"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/rast_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rast_tile/config.mk", "sdc": ["flow/sdc/rast_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
