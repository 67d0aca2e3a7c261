{
  "top": "mangerite",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_lut3d_bank.sv",
    "rtl/sram_split_bank.sv",
    "rtl/curve_unit.sv",
    "rtl/lut3d_unit.sv",
    "rtl/split_unit.sv",
    "rtl/ink_limit.sv",
    "rtl/pixel_flow.sv",
    "rtl/table_loader.sv",
    "rtl/mangerite.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "px_clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "px_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mangerite_tb",
    "files": ["tb/mangerite_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=tables",
      "+test=reload",
      "+test=ahb",
      "+test=reset_px +seed=3 +verilator+rand+reset+2",
      "+test=reset_h +seed=4 +verilator+rand+reset+2",
      "+test=reset_both +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mangerite_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mangerite/setup.tcl", "sdc": ["constraints/mangerite_func.sdc"]},
  "goal": {"figure": "bench_pixels_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
