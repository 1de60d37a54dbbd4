source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/timing.tcl
source $flow_dir/colmar_attn/interface.tcl
source $flow_dir/colmar_attn/sram_lead.tcl
source $flow_dir/colmar_attn/stage_offset.tcl

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion_first.rpt

# REPAIR ON GLOBAL ROUTES
# The port paths and the long nets across the spine are only seen at their
# length once routed, and the clock tree stage repaired them on placement
# estimates. They are repaired here, and the changed nets routed again. The
# test enables are repaired too, though case analysis holds them.
estimate_parasitics -global_routing
set report [open $::env(REPORT_DIR)/global_route.rpt w]
mode_summaries $report before_repair
close $report

# SRAM LEAD TRIM
set srams [get_cells -hierarchical -filter "ref_name =~ $sram_pattern"]
write_sram_leads $::env(REPORT_DIR)/sram_lead_global_route.rpt $srams
set trim_log [open $::env(REPORT_DIR)/sram_lead_trim.rpt w]
set route_trim {}
set route_window {}
foreach bound $sram_lead_trim {
  lappend route_trim [expr {$bound + $sram_lead_route_shift}]
}
foreach bound $sram_lead_window {
  lappend route_window [expr {$bound + $sram_lead_route_shift}]
}
trim_sram_leads $srams {*}$route_trim $route_window $trim_buffers $trim_log
close $trim_log

# STAGE OFFSET TRIM
set tiles [get_cells -filter "ref_name == $tile_master"]
set capture_arrival [read_capture_arrival $::env(TILE_CAPTURE)]
write_stage_offsets $::env(REPORT_DIR)/stage_offset_global_route.rpt $tiles $capture_arrival
set trim_log [open $::env(REPORT_DIR)/stage_offset_trim.rpt w]
trim_stage_offsets $tiles $capture_arrival {*}$stage_offset_trim $trim_buffers $trim_log
close $trim_log

# PORT REGISTER TRIM
set port_targets [port_register_targets clk]
write_offsets $::env(REPORT_DIR)/port_skew_global_route.rpt $port_targets
set trim_log [open $::env(REPORT_DIR)/port_skew_trim.rpt w]
trim_clock_groups $port_targets 0.0 $port_skew_trim $trim_buffers port_clock $trim_log 0
close $trim_log
global_route -start_incremental
repair_design_all
repair_timing -setup -setup_margin $setup_margin
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}
join_interface_column
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
set report [open $::env(REPORT_DIR)/global_route.rpt a]
mode_summaries $report after_repair
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/global_route.rpt
if {$report_spine_cuts} {
  source $flow_dir/spine_cuts.tcl
}

source $flow_dir/save.tcl
