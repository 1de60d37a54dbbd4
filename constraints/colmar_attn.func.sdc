# CLOCKS
set clk_period 740.7
set cfg_period 10000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Functional mode holds the scan enables low, which also takes the reset synchronizers out of bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The SRAM macros ship a typical view only, so each of their arcs takes 10% against
# the path: the delay arcs (clock to rd_out) 0.90 early and 1.10 late, and the setup
# and hold checks of ce_in, we_in, addr_in and wd_in 1.10, late for setup and early
# for hold, so that each check asks 55 ps where the view gives 50.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# DRIVERS AND LOADS
# Timing views are written without drivers, because the abstract would count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# KV FILL
set_input_delay {*}$clk_edge -max 400 [get_ports {kv_tvalid kv_tdata* kv_tuser* kv_tlast}]
set_input_delay {*}$clk_edge -min 0 [get_ports {kv_tvalid kv_tdata* kv_tuser* kv_tlast}]
set_output_delay {*}$clk_edge -max 400 [get_ports kv_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports kv_tready]

# QUERY AND NEW KEY
set_input_delay {*}$clk_edge -max 300 [get_ports {q_tvalid q_tdata* q_tlast}]
set_input_delay {*}$clk_edge -min 0 [get_ports {q_tvalid q_tdata* q_tlast}]
set_output_delay {*}$clk_edge -max 300 [get_ports q_tready]
set_output_delay {*}$clk_edge -min 0 [get_ports q_tready]

# OUTPUT AND KEY WRITEBACK
set_input_delay {*}$clk_edge -max 330 [get_ports {out_tready kwb_ready}]
set_input_delay {*}$clk_edge -min 0 [get_ports {out_tready kwb_ready}]
set_output_delay {*}$clk_edge -max 330 [get_ports {out_tvalid out_tdata* out_tlast kwb_valid kwb_data* kwb_last}]
set_output_delay {*}$clk_edge -min 0 [get_ports {out_tvalid out_tdata* out_tlast kwb_valid kwb_data* kwb_last}]

# REGISTER PORT
set_input_delay {*}$cfg_edge -max 4000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg_edge -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS
# Chain 0 holds the cfg_clk flops and is timed against cfg_clk, the other chains against clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend clk_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_edge -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[0]}]

# RESETS
# Both resets are asynchronous at the pins and enter synchronizers in their own domain.
# Only the wire to the first stage is bounded, to one clk period for rst_n and to the
# register port budget for cfg_rst_n, and hold is not checked against either clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register port crosses between cfg_clk and clk by a request and acknowledge handshake
# through two-flop synchronizers, with address, write data and read data held until it ends.
# Every path between the two clocks is bounded to one clk period, so that held data are
# settled before the synchronized strobe that qualifies them is sampled.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks have no fixed phase, so hold is not checked across the boundary.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
