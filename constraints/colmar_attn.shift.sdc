# CLOCKS
set shift_period 10000.0
set clk_period 740.7
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift mode holds scan_en and scan_mode high, so the chains shift and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set port_budget [expr {0.4 * $shift_period}]

# CLK PORTS
set clk_inputs [get_ports {kv_tvalid kv_tdata* kv_tuser* kv_tlast q_tvalid q_tdata* q_tlast out_tready kwb_ready}]
set clk_outputs [get_ports {kv_tready q_tready out_tvalid out_tdata* out_tlast kwb_valid kwb_data* kwb_last}]
set_input_delay {*}$clk_edge -max $port_budget $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max $port_budget $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# CFG_CLK PORTS
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_edge -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs

# SCAN PORTS
# Chain 0 holds the cfg_clk flops and is timed against cfg_clk, the other chains against clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend clk_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max $port_budget $clk_scan_in
set_input_delay {*}$clk_edge -min 0 $clk_scan_in
set_output_delay {*}$clk_edge -max $port_budget $clk_scan_out
set_output_delay {*}$clk_edge -min 0 $clk_scan_out
set_input_delay {*}$cfg_edge -max $port_budget [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_edge -max $port_budget [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[0]}]

# RESETS
# With the synchronizers bypassed, each reset pin drives its domain's reset distribution
# directly. The pins stay asynchronous, and the whole distribution is bounded to the
# shift port budget, with no hold check against either clock.
set_max_delay $port_budget -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register port handshake is bounded as in functional mode, so that both modes
# close the same crossing paths. Shift itself never crosses, since every chain has one clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks have no fixed phase, so hold is not checked across the boundary.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
