rtl/attn_pkg.sv
rtl/lib/attn_icg.sv
rtl/tile/tile_query.sv
rtl/tile/tile_dot.sv
rtl/tile/tile_fmul.sv
rtl/tile/tile_score.sv
rtl/tile/tile_softmax.sv
rtl/tile/tile_weight.sv
rtl/tile/tile_queue.sv
rtl/tile/tile_accum.sv
rtl/tile/tile_result.sv
rtl/tile/attn_tile.sv
tests/unit/tile/tile_tb.sv
