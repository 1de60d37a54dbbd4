source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/timing.tcl

# GLOBAL ROUTE FIGURES
estimate_parasitics -global_routing
set report [open $::env(REPORT_DIR)/route.rpt w]
mode_summaries $report global_route
close $report

# DETAILED ROUTE
detailed_route -top_routing_layer $max_signal_layer -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written ahead of extraction, which would drop the
# router's patches.
source $flow_dir/save.tcl

# EXTRACTED TIMING
# The timer takes the extraction through the SPEF, which later stages and the
# views read too.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(ODB_OUT)].spef
read_spef [file rootname $::env(ODB_OUT)].spef
set report [open $::env(REPORT_DIR)/route.rpt a]
mode_summaries $report route
close $report
report_clock_latency -corner slow >> $::env(REPORT_DIR)/route.rpt
report_clock_latency -corner fast >> $::env(REPORT_DIR)/route.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/route.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/route.rpt
