# ROUTER HOOK
# Sourced by the layout stages after their common steps are defined. Each
# proc below does a step with the router's own commands and options.

# A bound on skew, and the SRAM leads built from pin latencies at the top.
proc build_clock_tree {} {
  global clock_root_buffer clock_buffers clock_max_skew clock_leads
  set leads {}
  if {[info exists clock_leads] && $clock_leads} {
    set leads -latency_as_skew
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew {*}$leads
}

proc port_buffer_settings {} {
  set_opt_config -keep_port_buffers 1
}

proc repair_settings {} {
  set_opt_config -close_reachable 1 -area_per_period 10
  set_signoff_parts -noise_cures 0
}

proc repair_design_all {} {
  global slew_margin
  repair_design -case_ports -slew_margin $slew_margin
}

proc repair_routed {} {
  global setup_margin eco_hold_margin platform_dir max_signal_layer slew_margin
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -case_ports -slew_margin $slew_margin] -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -top_routing_layer $max_signal_layer]
}
