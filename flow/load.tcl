set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
source $flow_dir/$design/settings.tcl

set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# DESIGN
if {[info exists ::env(ODB_IN)]} {
  read_db $::env(ODB_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
if {[info exists ::env(ODB_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# TOOL HOOK
# Settings that only the present router understands come from the tools
# folder through this hook, so that the stages keep to common commands.
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}

file mkdir $::env(REPORT_DIR)
