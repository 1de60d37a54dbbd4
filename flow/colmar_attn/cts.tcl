source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/timing.tcl
source $flow_dir/colmar_attn/interface.tcl
source $flow_dir/colmar_attn/sram_lead.tcl

# PORT BUFFERS
# They are kept through every later repair, which could otherwise take out
# those that do not pay for themselves in slack.
port_buffer_settings
buffer_ports -inputs -outputs
join_interface_column
detailed_placement

# TEST ENABLES
# The test enables are held by case analysis, which keeps repair off their
# nets, so they reach the tiles and every scan flop unbuffered. They are
# buffered with the analysis lifted, and the constraints are read again below.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement

# SRAM LEAD
# Each SRAM clock pin is built ahead of the registers that drive its inputs,
# so that the macro's hold time is covered without delay cells. The tree
# builder builds a pin latency below the clock's as a lead, and the latencies
# are taken off once the tree stands.
set srams [get_cells -hierarchical -filter "ref_name =~ $sram_pattern"]
set sram_clock_pins [get_pins -of_objects $srams -filter "name == clk"]
set_clock_latency $sram_lead [get_clocks clk]
set_clock_latency 0 $sram_clock_pins

# BROADCAST STAGES
# The tiles' pins are balanced by the tile's latest flop, and the flops that
# capture the broadcast sit near the pins, earlier. The stages and stall
# flops that feed the tiles are built ahead, and the global route stage
# delays them to the tiles' capture arrival.
set tile_inputs [get_pins -quiet {u_tile_*/bc_* u_tile_*/stall}]
set stage_clock_pins [get_pins -of_objects [get_fanin -to $tile_inputs -startpoints_only -only_cells] -filter "is_register_clock == 1"]
set_clock_latency [expr {$sram_lead - $stage_lead}] $stage_clock_pins

# CLOCK TREE
# The tile clock pins are balanced by the insertion delay of the tile's own
# tree, which its timing view carries.
estimate_parasitics -placement
build_clock_tree
join_interface_column
odb::dbBoolProperty_create $block clock_tree_built 1
unset_clock_latency $sram_clock_pins
unset_clock_latency $stage_clock_pins
unset_clock_latency [get_clocks clk]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
# The top misses by more than a tenth of the period after the tree. The
# repair is set to close what it can where the worst paths stay missed, to
# spend area freely, since the logic fills a small part of the core, and to
# add no buffers against crosstalk, which no limit of the specification asks
# for and which crowded the spine with some 20,000 buffers.
repair_settings
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin
}

# The hold buffers at the port registers lengthen their setup paths, so setup
# is repaired once more, and hold checked again behind it.
repair_timing -setup -setup_margin $setup_margin
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
join_interface_column
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/cts.rpt w]
mode_summaries $report cts
close $report
report_clock_latency -corner slow >> $::env(REPORT_DIR)/cts.rpt
report_clock_latency -corner fast >> $::env(REPORT_DIR)/cts.rpt
report_clock_skew -corner slow >> $::env(REPORT_DIR)/cts.rpt
report_clock_skew -hold -corner fast >> $::env(REPORT_DIR)/cts.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/cts.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/cts.rpt

# SRAM LEAD FIGURES
write_sram_leads $::env(REPORT_DIR)/sram_lead_cts.rpt $srams

source $flow_dir/save.tcl
