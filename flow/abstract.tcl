source [file dirname [file normalize [info script]]]/load.tcl

# PARASITICS
# A routed stage leaves its extracted SPEF beside its database. An earlier
# stage is estimated from its placement.
set spef_file [file rootname $::env(ODB_IN)].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# VIEWS
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
write_timing_model -library_name [file rootname [file tail $::env(LIB_OUT)]] $::env(LIB_OUT)
if {[info exists ::env(NETLIST_OUT)]} {
  write_verilog $::env(NETLIST_OUT)
}
# CAPTURE ARRIVAL
# Mean late clock arrival at the registers behind the broadcast and stall
# inputs, from the clock pin, against which the top clocks its stages.
if {[info exists ::env(CAPTURE_OUT)]} {
  set registers [get_fanout -from [get_ports {bc_* stall}] -endpoints_only -only_cells]
  set arrivals {}
  foreach pin [get_pins -of_objects $registers -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrives at the capture registers"
  }
  set report [open $::env(CAPTURE_OUT) w]
  puts $report [format "capture_arrival_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $report [format "capture_registers %d" [llength $arrivals]]
  close $report
}
if {[info exists ::env(SPEF_OUT)] && [file exists $spef_file]} {
  file copy -force $spef_file $::env(SPEF_OUT)
}
