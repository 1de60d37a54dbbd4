source [file dirname [file normalize [info script]]]/load.tcl

global_placement -timing_driven -routability_driven -density $place_density

source $flow_dir/save.tcl
