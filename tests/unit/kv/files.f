rtl/attn_pkg.sv
rtl/lib/attn_icg.sv
tb/model_icg.sv
rtl/lib/attn_sram_256x128.sv
rtl/lib/attn_sram_256x32.sv
tests/unit/kv/fakeram_256x128.v
tests/unit/kv/fakeram7_256x32.v
rtl/top/attn_kv_queue.sv
rtl/top/attn_fill.sv
rtl/top/attn_kv_store.sv
rtl/top/attn_feeder.sv
rtl/top/attn_bcast.sv
rtl/top/attn_stall.sv
tests/unit/kv/tb_kv.sv
