# FLOORPLAN
set site asap7sc7p5t
set core_utilization 0.68
set core_aspect [expr {85.3 / 101.9}]     ;# height over width, the long edge facing the spine
set core_margin 1.08
set pin_layer M5
set pin_edge_margin 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PIN ORDER
# Listed west to east along the south edge. The clock pin sits at the centre,
# between the K and the V broadcast fields.
set pins_west {
  res_data[*] res_valid res_last
  stall rst_n scan_en scan_mode scan_in[*] scan_out[*]
  bc_kvalid bc_kfirst bc_klast bc_qload bc_kscale[*] bc_k[*]
}
set pin_centre clk
set pins_east {
  bc_v[*] bc_vscale[*] bc_vvalid bc_vlast
}

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set clock_rc_layer M5                    ;# the platform's clock estimate is for a far thinner layer
set max_signal_layer M5

# SCAN
set scan_chains 10
set scan_chain_limit 1000
set scan_domain_order {clk}
set scan_port_edge south
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_not_last {}

# PLACEMENT
set place_density 0.76
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# TIMING
# Setup is repaired 45 ps inside the clock, because the router times the tile's
# accumulator up to 41 ps later inside the flat top than in the tile's own
# session (constraints notes, flat against hierarchical timing).
set setup_margin 45
set slew_margin 0

# CLOCK TREE
# The tree is built of LVT buffers, because RVT ones gave 255 ps of late
# insertion at SS against the limit of 250 ps.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 8                        ;# hold inside a tile reads a few ps worse in flat timing

# Shift mode times the broadcast inputs from 0 ps of hold, against 20 ps in
# function mode, so hold is repaired in both. Function mode comes last and
# stays loaded.
set hold_modes {shift func}

# GLOBAL ROUTE
set report_spine_cuts 0
set route_adjustments {M2 0.3 M3 0.3 M4 0.2 M5 0.2}

# ROUTE
# Fill comes in every threshold, because a gap takes the implant of its row.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*}
