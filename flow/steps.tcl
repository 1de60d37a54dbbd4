# STAGE STEPS
# Steps that routers do in their own ways, written here with common commands.
# A router hook from the tools folder may define them again.

# Clock tree of the level's buffers. Where clock_leads is set, the pin
# latencies below the clock's are meant to be built as leads.
proc build_clock_tree {} {
  global clock_root_buffer clock_buffers
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}

# Settings kept in the database before the port buffers go in, and before
# the first repair behind the clock tree.
proc port_buffer_settings {} {}
proc repair_settings {} {}

# Slew and load repair of every net, the test enables included, which case
# analysis would otherwise keep out of it.
proc repair_design_all {} {
  global slew_margin
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $slew_margin
  read_mode func
}

# Repair of the routed layout ahead of the incremental repair of every mode.
proc repair_routed {} {}
