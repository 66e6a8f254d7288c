{
  "top": "hpg_top",
  "files": [
    "rtl/hpg_sync.sv",
    "rtl/hpg_reset_sync.sv",
    "rtl/hpg_clock_gate.sv",
    "rtl/hpg_coord_ram.sv",
    "rtl/hpg_curve_ram.sv",
    "rtl/hpg_tile_phase.sv",
    "rtl/hpg_tile_cosine_table.sv",
    "rtl/hpg_tile_cosine.sv",
    "rtl/hpg_tile_curve.sv",
    "rtl/hpg_tile_quant.sv",
    "rtl/hpg_tile_cascade.sv",
    "rtl/hpg_tile.sv",
    "rtl/hpg_regport.sv",
    "rtl/hpg_reg_target.sv",
    "rtl/hpg_regs.sv",
    "rtl/hpg_sequencer.sv",
    "rtl/hpg_blend.sv",
    "rtl/hpg_cascade_src.sv",
    "rtl/hpg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "macros": ["fakeram7_2048x39", "fakeram_256x64", "hpg_tile"],
  "bench": {
    "top": "hpg_top_tb",
    "files": ["tb/hpg_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke", "+test=workload", "+test=resets +verilator+rand+reset+2 +verilator+seed+7", "+test=races", "+test=banks", "+test=startup", "+test=access", "+test=sweeps", "+test=sweep_wrap", "+test=segments", "+test=armed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpg_model.py",
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/hpg_top_func.sdc"]},
  "goal": {"figure": "bench_refresh_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
