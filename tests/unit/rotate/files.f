rtl/attn_pkg.sv
rtl/lib/attn_icg.sv
rtl/lib/attn_sram_256x128.sv
tests/unit/rotate/icg_model.v
tests/unit/rotate/fakeram_256x128.v
rtl/top/attn_rot_input.sv
rtl/top/attn_rot_conv.sv
rtl/top/attn_rot_bfly.sv
rtl/top/attn_rot_cross.sv
rtl/top/attn_rot_xform.sv
rtl/top/attn_quant_lane.sv
rtl/top/attn_quant_recip.sv
rtl/top/attn_quant_scale.sv
rtl/top/attn_quant.sv
rtl/top/attn_kwb.sv
rtl/top/attn_rotate.sv
tests/unit/rotate/tb_rotate.sv
