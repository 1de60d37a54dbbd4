# CLOCK
set clk_period 740.7
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST PINS
# Functional mode holds the scan enable and the test mode pin low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# Timing views are written without drivers, because the abstract would count the clock driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# BROADCAST AND STALL INPUTS
set broadcast [get_ports {bc_* stall rst_n}]
set_input_delay {*}$clk_edge -max 350 $broadcast
set_input_delay {*}$clk_edge -min 20 $broadcast

# RESULT OUTPUTS
set results [get_ports {res_valid res_data* res_last}]
set_output_delay {*}$clk_edge -max 350 $results
set_output_delay {*}$clk_edge -min -25 $results

# SCAN PORTS
set_input_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_edge -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$clk_edge -min 0 [get_ports scan_out*]
