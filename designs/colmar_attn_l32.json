{
  "top": "colmar_attn_l32",
  "files": [
    "rtl/attn_pkg.sv",
    "rtl/lib/attn_icg.sv",
    "rtl/lib/attn_sram_256x128.sv",
    "rtl/lib/attn_sram_256x32.sv",
    "rtl/lib/attn_sync.sv",
    "rtl/tile/attn_tile.sv",
    "rtl/tile/tile_accum.sv",
    "rtl/tile/tile_dot.sv",
    "rtl/tile/tile_fmul.sv",
    "rtl/tile/tile_query.sv",
    "rtl/tile/tile_queue.sv",
    "rtl/tile/tile_result.sv",
    "rtl/tile/tile_score.sv",
    "rtl/tile/tile_softmax.sv",
    "rtl/tile/tile_weight.sv",
    "rtl/top/attn_bcast.sv",
    "rtl/top/attn_feeder.sv",
    "rtl/top/attn_fill.sv",
    "rtl/top/attn_kv_queue.sv",
    "rtl/top/attn_kv_store.sv",
    "rtl/top/attn_kwb.sv",
    "rtl/top/attn_norm.sv",
    "rtl/top/attn_norm_lane.sv",
    "rtl/top/attn_norm_recip.sv",
    "rtl/top/attn_out.sv",
    "rtl/top/attn_quant.sv",
    "rtl/top/attn_quant_lane.sv",
    "rtl/top/attn_quant_recip.sv",
    "rtl/top/attn_quant_scale.sv",
    "rtl/top/attn_regs.sv",
    "rtl/top/attn_regs_cfg.sv",
    "rtl/top/attn_regs_clk.sv",
    "rtl/top/attn_reset_sync.sv",
    "rtl/top/attn_rot_bfly.sv",
    "rtl/top/attn_rot_conv.sv",
    "rtl/top/attn_rot_cross.sv",
    "rtl/top/attn_rot_input.sv",
    "rtl/top/attn_rot_xform.sv",
    "rtl/top/attn_rotate.sv",
    "rtl/top/attn_stall.sv",
    "rtl/top/colmar_attn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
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
  "bench": {
    "top": "colmar_attn_tb",
    "files": [
      "tb/attn_stream_check.sv",
      "tb/colmar_attn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stall_injection +seed=1",
      "+test=sink_waits +seed=1",
      "+test=limits",
      "+test=limits +cases=tests/cases/small_scales",
      "+test=errors",
      "+test=regs +seed=1",
      "+test=reset_clk +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=reset_cross +seed=1 +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "attn_tile_l32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/colmar_attn.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_token_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "ATTN_L32": "1"
  }
}
