source [file dirname [file normalize [info script]]]/load.tcl

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt \
  -guide_file [file rootname $::env(ODB_OUT)].guide

estimate_parasitics -global_routing
set report_file $::env(REPORT_DIR)/global_route.rpt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 5 -sort_by_slack >> $report_file
if {$report_spine_cuts} {
  source $flow_dir/spine_cuts.tcl
}

source $flow_dir/save.tcl
