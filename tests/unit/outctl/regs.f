rtl/attn_pkg.sv
rtl/lib/attn_sync.sv
rtl/top/attn_reset_sync.sv
rtl/top/attn_regs_cfg.sv
rtl/top/attn_regs_clk.sv
rtl/top/attn_regs.sv
tests/unit/outctl/tb_outctl_regs.sv
