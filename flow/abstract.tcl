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
if {[info exists ::env(SPEF_OUT)] && [file exists $spef_file]} {
  file copy -force $spef_file $::env(SPEF_OUT)
}
