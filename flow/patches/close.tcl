source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/timing.tcl
source $flow_dir/colmar_attn/interface.tcl
source $flow_dir/colmar_attn/sram_lead.tcl
source $flow_dir/colmar_attn/stage_offset.tcl

# CLOSING ROUNDS
# Without a hook of the router's for this stage, it repairs nothing.
proc repair_routed_closing {} {}
if {[info exists ::env(ROUTER_STAGE_HOOK)] && $::env(ROUTER_STAGE_HOOK) ne ""} {
  source $::env(ROUTER_STAGE_HOOK)
}

# TIMING BEFORE
read_spef [file rootname $::env(ODB_IN)].spef
set report [open $::env(REPORT_DIR)/close.rpt w]
mode_summaries $report before
close $report

# HOLD BUFFERS ON LATE PATHS
# With the SRAM checks derated, the ECO ended 1.3 ps short of setup on
# out_tready into an output entry's clock gate, behind a chain of six hold
# buffers that its setup repair kept. On each path that misses setup, the
# hold buffer with the most hold slack after it is removed, where that slack
# less the buffer's own delay keeps twice the ECO's hold margin.
read_mode func
set removed {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max 0.0 -sort_by_slack] {
  set best ""
  set best_slack 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [$pin instance]
    if {$inst eq "NULL" || [get_property $pin direction] ne "output" || ![string match hold* [get_name $inst]]} {
      continue
    }
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
    set kept [expr {[get_property $pin slack_min] - $delay}]
    if {$kept >= 2 * $eco_hold_margin && $kept >= $best_slack} {
      set best [get_name $inst]
      set best_slack $kept
    }
  }
  if {$best ne "" && $best ni $removed} {
    lappend removed $best
  }
}
set report [open $::env(REPORT_DIR)/close.rpt a]
puts $report "hold buffers removed from late paths: [llength $removed] [join $removed { }]"
close $report

remove_fillers
if {[llength $removed] > 0} {
  global_route -start_incremental
  # An empty or unmatched list would remove every buffer.
  set buffers [get_cells $removed]
  if {[llength $buffers] != [llength $removed]} {
    error "close: found [llength $buffers] of the buffers [join $removed { }]"
  }
  remove_buffers {*}$buffers
  global_route -end_incremental
  detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/close_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# REPAIR
# The ECO's rounds took the end that misses most as met where it stood.
# These rounds repair every end that misses.
set setup_margin $eco_setup_margin
repair_routed_closing
read_mode func

# FILL
filler_placement $fill_cells
global_connect
check_placement

source $flow_dir/save.tcl

# TIMING AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(ODB_OUT)].spef
read_spef [file rootname $::env(ODB_OUT)].spef
set report [open $::env(REPORT_DIR)/close.rpt a]
mode_summaries $report after
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/close.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/close.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/close.rpt
set report [open $::env(REPORT_DIR)/close.rpt a]
puts $report "slew with the case analysis on scan_en and scan_mode lifted:"
close $report
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -violators >> $::env(REPORT_DIR)/close.rpt
read_mode func
write_sram_leads $::env(REPORT_DIR)/sram_lead.rpt [get_cells -hierarchical -filter "ref_name =~ $sram_pattern"]
write_offsets $::env(REPORT_DIR)/port_skew.rpt [port_register_targets clk]
write_stage_offsets $::env(REPORT_DIR)/stage_offset.rpt [get_cells -filter "ref_name == $tile_master"] \
  [read_capture_arrival $::env(TILE_CAPTURE)]
