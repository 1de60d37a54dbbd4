source [file dirname [file normalize [info script]]]/../load.tcl

estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
write_timing_model -library_name [file rootname [file tail $::env(LIB_OUT)]] $::env(LIB_OUT)
