source [file dirname [file normalize [info script]]]/../colmar_attn/settings.tcl

# FLOORPLAN
set tile_master attn_tile_l32
