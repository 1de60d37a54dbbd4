source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/timing.tcl

# TIMING BEFORE
read_spef [file rootname $::env(ODB_IN)].spef
set report [open $::env(REPORT_DIR)/eco.rpt w]
mode_summaries $report before
close $report

# REPAIR
# Only the cells that the repair adds or resizes may move, and only the nets
# that they touch are routed again.
remove_fillers
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1

# TEST ENABLE REPAIR
# As at the top, the repair above judges slew with scan_en held at 0 by case
# analysis, so its branches stay out of it. In the 32-lane tile an INVx1
# rebuffer of the scan enable drove eleven inverters at 384 ps against 320 ps
# at SS. A level that sets test_enable_repair repairs the enables on extracted
# wires with the case analysis lifted, and only the cells that this adds or
# resizes move. The released tile has no enable over the limit, and keeps its
# layout.
if {[info exists test_enable_repair] && $test_enable_repair} {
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
  repair_design -slew_margin $test_enable_slew_margin
  detailed_placement
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/eco_enable_drc.rpt -verbose 1
  read_mode func
}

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
