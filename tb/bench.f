rtl/attn_pkg.sv
rtl/lib/attn_icg.sv
rtl/lib/attn_sram_256x128.sv
rtl/lib/attn_sram_256x32.sv
rtl/lib/attn_sync.sv
rtl/tile/attn_tile.sv
rtl/tile/tile_accum.sv
rtl/tile/tile_dot.sv
rtl/tile/tile_fmul.sv
rtl/tile/tile_query.sv
rtl/tile/tile_queue.sv
rtl/tile/tile_result.sv
rtl/tile/tile_score.sv
rtl/tile/tile_softmax.sv
rtl/tile/tile_weight.sv
rtl/top/attn_bcast.sv
rtl/top/attn_feeder.sv
rtl/top/attn_fill.sv
rtl/top/attn_kv_queue.sv
rtl/top/attn_kv_store.sv
rtl/top/attn_kwb.sv
rtl/top/attn_norm.sv
rtl/top/attn_norm_lane.sv
rtl/top/attn_norm_recip.sv
rtl/top/attn_out.sv
rtl/top/attn_quant.sv
rtl/top/attn_quant_lane.sv
rtl/top/attn_quant_recip.sv
rtl/top/attn_quant_scale.sv
rtl/top/attn_regs.sv
rtl/top/attn_regs_cfg.sv
rtl/top/attn_regs_clk.sv
rtl/top/attn_reset_sync.sv
rtl/top/attn_rot_bfly.sv
rtl/top/attn_rot_conv.sv
rtl/top/attn_rot_cross.sv
rtl/top/attn_rot_input.sv
rtl/top/attn_rot_xform.sv
rtl/top/attn_rotate.sv
rtl/top/attn_stall.sv
rtl/top/colmar_attn.sv
tb/model_fakeram_256x128.sv
tb/model_fakeram7_256x32.sv
tb/model_icg.sv
tb/attn_stream_check.sv
tb/colmar_attn_tb.sv
