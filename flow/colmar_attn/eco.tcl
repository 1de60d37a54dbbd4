source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/timing.tcl
source $flow_dir/colmar_attn/interface.tcl
source $flow_dir/colmar_attn/sram_lead.tcl
source $flow_dir/colmar_attn/stage_offset.tcl

# TIMING BEFORE
read_spef [file rootname $::env(ODB_IN)].spef
set report [open $::env(REPORT_DIR)/eco.rpt w]
mode_summaries $report before
close $report

# REPAIR
# Function mode is repaired on extracted wires where the router can, in
# rounds that are routed and extracted again and undone where they lose. A
# single repair of the whole routed top and one incremental route had ended
# with 41,000 routing violations.
remove_fillers
set setup_margin $eco_setup_margin
repair_routed

# Both modes are then repaired with common commands. Only the cells that
# this repair adds or resizes may move, and only the nets that they touch
# are routed again.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental

# SRAM LEAD TRIM
# Routing moved the leads of the staging SRAMs by 2 to 8 ps from their
# figures on global routes (one of them from 56.1 to 61.1 ps in the run
# before this trim), so a lead outside the trim band on extracted wires is
# trimmed here with a buffer at its clock pin, before the repairs.
set srams [get_cells -hierarchical -filter "ref_name =~ $sram_pattern"]
write_sram_leads $::env(REPORT_DIR)/sram_lead_route.rpt $srams
set trim_log [open $::env(REPORT_DIR)/sram_lead_eco_trim.rpt w]
trim_sram_leads $srams {*}$sram_lead_trim $sram_lead_window $trim_buffers $trim_log 1
close $trim_log

# The setup repair can leave a new buffer weak for a long net, so slew is
# repaired after it, and hold last.
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
}
repair_design_all
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -hold -hold_margin $eco_hold_margin
}
join_interface_column
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

# The port paths lost up to 40 ps in that route, so the rounds on extracted
# wires run once more and keep only what gains.
repair_routed

# TEST ENABLE REPAIR
# The rounds above judge slew in function mode, where case analysis holds
# scan_en at 0, so its branches carry no transition and stay out of the
# repair, which buffers only the port's own net. Sign-off limits slew on
# every pin in both modes: in the release 1.1 build a rebuffer (BUFx2) from
# the setup repair drove 30 scan enables of the feeder at 380 ps against
# 320 ps at SS, and 42 pins were over. The enables are repaired here on
# extracted wires with the case analysis lifted; only the cells that this
# repair adds or resizes may move, and only their nets are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -violators > $::env(REPORT_DIR)/test_enable_slew.rpt
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/eco_enable_drc.rpt -verbose 1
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
set report [open $::env(REPORT_DIR)/eco.rpt a]
mode_summaries $report after
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/eco.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/eco.rpt
set report [open $::env(REPORT_DIR)/eco.rpt a]
puts $report "slew with the case analysis on scan_en and scan_mode lifted:"
close $report
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -violators >> $::env(REPORT_DIR)/eco.rpt
read_mode func
write_sram_leads $::env(REPORT_DIR)/sram_lead.rpt [get_cells -hierarchical -filter "ref_name =~ $sram_pattern"]
write_offsets $::env(REPORT_DIR)/port_skew.rpt [port_register_targets clk]
write_stage_offsets $::env(REPORT_DIR)/stage_offset.rpt [get_cells -filter "ref_name == $tile_master"] \
  [read_capture_arrival $::env(TILE_CAPTURE)]
