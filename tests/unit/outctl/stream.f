rtl/attn_pkg.sv
rtl/lib/attn_sync.sv
rtl/lib/attn_icg.sv
tb/model_icg.sv
rtl/top/attn_norm_recip.sv
rtl/top/attn_norm_lane.sv
rtl/top/attn_norm.sv
rtl/top/attn_out.sv
tests/unit/outctl/tb_outctl_stream.sv
