# FLOORPLAN
set site asap7sc7p5t
set die_aspect 1.6                        ;# width over height
set core_margin 1.08
set interface_column 40.0
set tile_master attn_tile
set tile_channel 10.0
set spine_min_height 96.0
set pair_channel 10.0
set sram_group_gap 1.08
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# SPINE
# West to east. A gap holds the logic of the units named, and its width
# follows their cell area. A pair is two SRAMs facing each other across a
# pin channel. In a pins_east or pins_west group both SRAMs have their pins
# on that side, so that the inner one faces the rotation unit and only the
# outer one's nets cross an SRAM.
set spine_order {
  {gap u_norm* u_out*}
  {pins_east *u_stage_0* *u_stage_1*}
  {gap u_rotate*}
  {pins_west *u_stage_2* *u_stage_3*}
  {pair *u_kbank_0* *u_vbank_0*}
  {pair *u_kbank_1* *u_vbank_1*}
  {gap u_feeder* u_stall* u_bcast*}
  {pair *u_kbank_2* *u_vbank_2*}
  {pair *u_kbank_3* *u_vbank_3*}
  {single *u_scale*}
}
set spine_min_gap 14.0
set mouth_depth 6.0                     ;# rows at each end of a pin channel kept half empty
set mouth_margin 2.0
set mouth_density 50
set north_strip_blockage {*u_stage_1* 30}   ;# SRAM at its east end, density

# INTERFACE COLUMN
# The registers next to these ports, the gates between them and the ports,
# and one gate behind or ahead of each are kept in the interface column,
# because the port budgets leave no time to cross the spine.
set interface_ports {
  kv_tvalid kv_tready kv_tdata* kv_tuser* kv_tlast
  q_tvalid q_tready q_tdata* q_tlast
  out_tvalid out_tready out_tdata* out_tlast kwb_valid kwb_ready kwb_data* kwb_last
  cfg_req cfg_we cfg_addr* cfg_wdata* cfg_ack cfg_rdata*
}

# PINS
# The west edge is split at the spine's edges into a north, a spine and a
# south stretch. The scan ports of the tile chains are not listed: each is
# placed on the die edge over the tile that it feeds, so that its wire runs
# over the tile on M7 and not along the spine.
set pin_groups {
  west_north {kv_tvalid kv_tready kv_tdata[*] kv_tuser[*] kv_tlast}
  west_spine {clk rst_n q_tvalid q_tready q_tdata[*] q_tlast}
  west_south {out_tvalid out_tready out_tdata[*] out_tlast kwb_valid kwb_ready kwb_data[*] kwb_last}
  south_column {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*] scan_en scan_mode}
}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}

# ROUTING
set signal_layers M2-M7
# The clock runs on M6 and M7, whose lower resistance lets the tree span the
# die in fewer levels. On M4 and M5 it took 15 levels and 520 ps.
set clock_layers M6-M7
set clock_rc_layer M7
set max_signal_layer M7

# SCAN
set scan_chains 20
set scan_chain_limit 1000
set scan_domain_order {cfg_clk clk}
set scan_port_edge west                  ;# chains start and end at the interface column
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_not_last {*sync*stage\[0\]*}

# PLACEMENT
set place_density 0.6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# TIMING
set setup_margin 0
# Slew is repaired 10% inside the limit, because sign-off's extraction read
# up to 7% more slew on long nets than the router's own.
set slew_margin 10

# GLOBAL ROUTE
set report_spine_cuts 1
set route_adjustments {M2 0.3 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# CLOCK TREE
# The tree is built of LVT buffers, as in the tile. The SRAMs are built 54 ps
# ahead of their input registers, and the broadcast stages 40 ps ahead of the
# rest, because the tree lands 15 ps either side of what is asked. Both are
# then trimmed on global routes with a buffer at the clock pins, whose short
# net routing does not move, for 40 to 60 ps and 20 ps.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 40
set clock_leads 1                        ;# SRAM clock pins built ahead by pin latencies
set sram_lead 54.0
set sram_pattern fakeram*
set stage_lead 40.0
# Detailed routing made the trimmed stages 10 to 15 ps earlier, and a leaf
# net's earliest stage lies 10 ps before its mean, so that trim aims late.
set stage_offset_trim {12.0 6.0}          ;# target and limit of a leaf net's mean offset
set port_skew_trim 12.0                   ;# mean offset of a leaf net's port registers, for a limit of 37 ps
set sram_lead_window {40 60}
set sram_lead_trim {44 56}                ;# leads outside are trimmed
# Behind their clock gates, the KV store's SRAM leads lost 4 to 10 ps (6 on
# average) from global to detailed routes in a trial build, and 7 to 12 ps
# in the release 1.1 build, so the trim on global routes aims later and the
# ECO trims what is left.
set sram_lead_route_shift 5.0
set trim_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# A trim buffer drives its group within this slew at SS. In the first build
# with the derated SRAM checks, BUFx2_ASAP7_75t_R drove six groups of 23 to 26
# stage registers at 113 to 123 ps at SS and 74 to 80 ps at TT, against the
# clock pins' 60 ps at TT; TT slews on those nets were 0.64 to 0.71 of SS.
set clock_trim_slew 80.0
set hold_margin 5
set eco_hold_margin 10                   ;# the last incremental route took up to 6 ps of hold
set eco_setup_margin 15                  ;# and up to 26 ps of setup on the port paths
set hold_modes {shift func}

# ROUTE
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
