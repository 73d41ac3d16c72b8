{
  "top": "mushroom_attn_q6",
  "files": [
    "build/q6/rtl/attn_clock_gate.sv",
    "build/q6/rtl/attn_tile_fp8_decode.sv",
    "build/q6/rtl/attn_tile_qstore.sv",
    "build/q6/rtl/attn_tile_delay.sv",
    "build/q6/rtl/attn_tile_score.sv",
    "build/q6/rtl/attn_tile_accum.sv",
    "build/q6/rtl/attn_tile_q6.sv",
    "build/q6/rtl/attn_sync.sv",
    "build/q6/rtl/attn_sram_256x128.sv",
    "build/q6/rtl/attn_sram_256x32.sv",
    "build/q6/rtl/attn_sram_256x64.sv",
    "build/q6/rtl/attn_exp2_table.sv",
    "build/q6/rtl/attn_reset.sv",
    "build/q6/rtl/attn_reg_cfg.sv",
    "build/q6/rtl/attn_regs.sv",
    "build/q6/rtl/attn_load.sv",
    "build/q6/rtl/attn_seq.sv",
    "build/q6/rtl/attn_gather.sv",
    "build/q6/rtl/attn_center_row.sv",
    "build/q6/rtl/attn_center.sv",
    "build/q6/rtl/attn_bc_repeater.sv",
    "build/q6/rtl/attn_norm_divide.sv",
    "build/q6/rtl/attn_norm.sv",
    "build/q6/rtl/attn_out.sv",
    "build/q6/rtl/mushroom_attn_q6.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
  "bench": {
    "top": "mushroom_attn_tb",
    "files": [
      "build/q6/tb/mushroom_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/q6/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/q6/tests/cases/",
      "+test=bursts +cases=build/q6/tests/cases/",
      "+test=backpressure +cases=build/q6/tests/cases/",
      "+test=short_blocks +cases=build/q6/tests/cases/",
      "+test=nodes +cases=build/q6/tests/cases/",
      "+test=extremes +cases=build/q6/tests/cases/",
      "+test=protocol +cases=build/q6/tests/cases/",
      "+test=random +seed=1 +cases=build/q6/tests/cases/",
      "+test=registers +cases=build/q6/tests/cases/",
      "+test=core_reset +cases=build/q6/tests/cases/",
      "+test=cfg_reset +cases=build/q6/tests/cases/",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/q6/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/q6/model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "attn_tile_q6"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mushroom_attn_q6.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
