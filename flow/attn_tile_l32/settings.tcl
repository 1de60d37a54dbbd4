source [file dirname [file normalize [info script]]]/../attn_tile/settings.tcl

# FLOORPLAN
# With the released spine of about 128 um, a tile of about 118 x 106 um gives
# the die its 1.6:1.
set core_aspect [expr {103.3 / 116.3}]

# ECO
set test_enable_repair 1
set test_enable_slew_margin 10
