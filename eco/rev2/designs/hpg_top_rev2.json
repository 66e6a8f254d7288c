{
  "top": "hpg_top",
  "files": [
    "build/rev2/src/rtl/hpg_sync.sv",
    "build/rev2/src/rtl/hpg_reset_sync.sv",
    "build/rev2/src/rtl/hpg_clock_gate.sv",
    "build/rev2/src/rtl/hpg_coord_ram.sv",
    "build/rev2/src/rtl/hpg_curve_ram.sv",
    "build/rev2/src/rtl/hpg_tile_phase.sv",
    "build/rev2/src/rtl/hpg_tile_cosine_table.sv",
    "build/rev2/src/rtl/hpg_tile_cosine.sv",
    "build/rev2/src/rtl/hpg_tile_curve.sv",
    "build/rev2/src/rtl/hpg_tile_quant.sv",
    "build/rev2/src/rtl/hpg_tile_cascade.sv",
    "build/rev2/src/rtl/hpg_tile.sv",
    "build/rev2/src/rtl/hpg_regport.sv",
    "build/rev2/src/rtl/hpg_reg_target.sv",
    "build/rev2/src/rtl/hpg_regs.sv",
    "build/rev2/src/rtl/hpg_sequencer.sv",
    "build/rev2/src/rtl/hpg_blend.sv",
    "build/rev2/src/rtl/hpg_cascade_src.sv",
    "build/rev2/src/rtl/hpg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "hpg_tile"
  ],
  "bench": {
    "top": "hpg_top_tb",
    "files": [
      "build/rev2/src/tb/hpg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=races",
      "+test=banks",
      "+test=startup",
      "+test=access",
      "+test=sweeps",
      "+test=sweep_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev2/src/model/hpg_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hpg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refresh_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
