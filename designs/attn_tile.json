{
  "top": "attn_tile",
  "files": [
    "rtl/attn_clock_gate.sv",
    "rtl/attn_tile_fp8_decode.sv",
    "rtl/attn_tile_qstore.sv",
    "rtl/attn_tile_delay.sv",
    "rtl/attn_tile_score.sv",
    "rtl/attn_tile_accum.sv",
    "rtl/attn_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mushroom_attn_tb",
    "files": [
      "rtl/attn_sync.sv",
      "rtl/attn_sram_256x128.sv",
      "rtl/attn_sram_256x32.sv",
      "rtl/attn_exp2_table.sv",
      "rtl/attn_reset.sv",
      "rtl/attn_reg_cfg.sv",
      "rtl/attn_regs.sv",
      "rtl/attn_load.sv",
      "rtl/attn_seq.sv",
      "rtl/attn_gather.sv",
      "rtl/attn_center_row.sv",
      "rtl/attn_center.sv",
      "rtl/attn_bc_repeater.sv",
      "rtl/attn_norm_divide.sv",
      "rtl/attn_norm.sv",
      "rtl/attn_out.sv",
      "rtl/mushroom_attn.sv",
      "tb/mushroom_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=short_blocks",
      "+test=nodes",
      "+test=extremes",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/attn_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
