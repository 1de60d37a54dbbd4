# CLOSING HOOK
# Sourced by a level's closing stage after the router hook.

# Every end that misses is repaired, and a round is routed for any gain.
proc repair_routed_closing {} {
  global setup_margin eco_hold_margin platform_dir max_signal_layer slew_margin
  set_opt_config -close_reachable 0
  repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -case_ports -slew_margin $slew_margin] -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -top_routing_layer $max_signal_layer]
}
