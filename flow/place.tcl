source [file dirname [file normalize [info script]]]/load.tcl

# Placement blockages only steer global placement. They are removed here,
# because the taps and end caps under them fail the placement check.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report_file $::env(REPORT_DIR)/place.rpt
report_design_area > $report_file
report_worst_slack -max -digits 1 >> $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

source $flow_dir/save.tcl
