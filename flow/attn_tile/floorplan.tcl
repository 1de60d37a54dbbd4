source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/scan_procs.tcl
source $flow_dir/ports.tcl

# OUTLINE
# The core is sized for the cells after the scan swap, so the swap does not
# move utilization away from its target.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / ($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set core_area [expr {($cell_area + $scan_growth) / $core_utilization}]

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set rows [expr {int(ceil(sqrt($core_area * $core_aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set outline [open $::env(REPORT_DIR)/outline.rpt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "scan_growth_um2 %.1f" $scan_growth]
puts $outline [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
close $outline

# PINS
set tracks [track_positions $block $pin_layer]
set centre [expr {$die_width / 2.0}]
set centre_gap 2.0
set west [ordered_ports $block $pins_west]
set east [ordered_ports $block $pins_east]
set west_pitch [expr {($centre - $centre_gap - $pin_edge_margin) / ([llength $west] - 1)}]
set east_pitch [expr {($die_width - $pin_edge_margin - $centre - $centre_gap) / ([llength $east] - 1)}]

set x $pin_edge_margin
foreach name $west {
  place_pin -pin_name $name -layer $pin_layer -location [list [nearest_track $tracks $x] 0] -force_to_die_boundary
  set x [expr {$x + $west_pitch}]
}
place_pin -pin_name $pin_centre -layer $pin_layer -location [list [nearest_track $tracks $centre] 0] -force_to_die_boundary
set x [expr {$centre + $centre_gap}]
foreach name $east {
  place_pin -pin_name $name -layer $pin_layer -location [list [nearest_track $tracks $x] 0] -force_to_die_boundary
  set x [expr {$x + $east_pitch}]
}

# TAPS AND POWER
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
source $flow_dir/attn_tile/pdn.tcl

source $flow_dir/save.tcl
