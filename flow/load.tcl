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
# The fast corner is loaded beside the slow one where it is given, so that
# repair sees hold at FF. A timing view is written with one corner alone.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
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
# Behind a clock tree the port delays count from the mean arrival at the
# registers, which the constraints find only with the tree marked as built.
if {[info exists ::env(ODB_IN)] && [odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
if {[info exists ::env(ODB_IN)]} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# TOOL HOOK
# Settings and steps that only the present router understands come from the
# tools folder through this hook, so that the stages keep to common commands.
source $flow_dir/steps.tcl
if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
  source $::env(ROUTER_HOOK)
}

file mkdir $::env(REPORT_DIR)
