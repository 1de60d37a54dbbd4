source [file dirname [file normalize [info script]]]/../load.tcl

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# MACROS
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_master} {
    regexp {([0-9]+)[^0-9]*$} [$inst getName] -> head
    lappend tiles [list $head $inst]
  } elseif {[$master isBlock]} {
    lappend srams $inst
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "expected 8 tiles of $tile_master, found [llength $tiles]"
}
set tile_width [microns [[[lindex $tiles 0 1] getMaster] getWidth]]
set tile_height [microns [[[lindex $tiles 0 1] getMaster] getHeight]]

# DIE
set core_width [expr {ceil(($interface_column + 4 * $tile_width + 3 * $tile_channel) / $site_width) * $site_width}]
set spine_height [expr {max($spine_min_height, ($core_width + 2 * $core_margin) / $die_aspect - 2 * $core_margin - 2 * $tile_height)}]
set core_height [expr {ceil((2 * $tile_height + $spine_height) / $row_height) * $row_height}]
set spine_height [expr {$core_height - 2 * $tile_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_west $core_margin
set core_south $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set spine_south [expr {$core_south + $tile_height}]
set spine_north [expr {$spine_south + $spine_height}]
set spine_west [expr {$core_west + $interface_column}]

# TILES
# The north row stands upright and the south row is mirrored about the x
# axis, so the pins of every tile face the spine.
foreach entry $tiles {
  lassign $entry head inst
  set column [expr {$head % 4}]
  set x [expr {$spine_west + floor($column * ($tile_width + $tile_channel) / $site_width) * $site_width}]
  if {$head < 4} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_north - $tile_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_south] -orientation MX
  }
}

# SPINE GAPS
set fixed_length 0.0
set gap_areas {}
foreach entry $spine_order {
  set kind [lindex $entry 0]
  set patterns [lrange $entry 1 end]
  if {$kind eq "gap"} {
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [matches_any [$inst getName] $patterns]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    lappend gap_areas $area
  } else {
    set fixed_length [expr {$fixed_length + $pair_channel + $sram_group_gap}]
    foreach pattern $patterns {
      set found {}
      foreach inst $srams {
        if {[string match $pattern [$inst getName]]} {
          lappend found $inst
        }
      }
      if {[llength $found] != 1} {
        error "spine pattern $pattern matches [llength $found] SRAMs"
      }
      set fixed_length [expr {$fixed_length + [microns [[[lindex $found 0] getMaster] getWidth]]}]
    }
  }
}
# Each SRAM is moved up to one site east onto the site grid, which the gaps
# give back.
set free_length [expr {$core_east - $spine_west - $fixed_length - [llength $srams] * $site_width}]
set total_gap_area [expr {max(1.0, [tcl::mathop::+ 0.0 {*}$gap_areas])}]
set spare [expr {$free_length - [llength $gap_areas] * $spine_min_gap}]
if {$spare < 0} {
  error "spine is [format %.1f [expr {-$spare}]] um short of its SRAMs, channels and gaps"
}
set gap_widths {}
foreach area $gap_areas {
  lappend gap_widths [expr {$spine_min_gap + $spare * $area / $total_gap_area}]
}

# SPINE MACROS
# The pins of an SRAM lie on its west edge, so an SRAM mirrored about the y
# axis has them on its east edge. A pair faces its pin channel, and the two
# staging groups face the rotation unit between them.
set orientations_of {pair {MY R0} pins_east {MY MY} pins_west {R0 R0} single {R0}}
set outline [open $::env(REPORT_DIR)/outline.rpt w]
set channels {}
set x $spine_west
set gap_index 0
foreach entry $spine_order {
  set kind [lindex $entry 0]
  set patterns [lrange $entry 1 end]
  if {$kind eq "gap"} {
    set width [lindex $gap_widths $gap_index]
    puts $outline [format "gap %s x %.2f width %.2f cell_area_um2 %.1f" $patterns $x $width [lindex $gap_areas $gap_index]]
    set x [expr {$x + $width}]
    incr gap_index
    continue
  }
  # Groups that would abut leave a gap, because the obstructions at the SRAM
  # edges are closer than the M4 spacing rule.
  set x [expr {$x + $sram_group_gap}]
  if {$kind eq "single"} {
    set x [expr {$x + $pair_channel}]
  }
  set index 0
  foreach pattern $patterns orientation [dict get $orientations_of $kind] {
    foreach inst $srams {
      if {[string match $pattern [$inst getName]]} {
        set width [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        set y [snap [expr {($spine_south + $spine_north - $height) / 2}] $row_height]
        set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        puts $outline [format "sram %s %s x %.2f y %.2f" [$inst getName] $orientation $x $y]
        set x [expr {$x + $width}]
      }
    }
    if {$index == 0 && [llength $patterns] == 2} {
      lappend channels [list $x [expr {$x + $pair_channel}] $y [expr {$y + $height}]]
      set x [expr {$x + $pair_channel}]
    }
    incr index
  }
}
puts $outline [format "die_um %.3f %.3f" $die_width $die_height]
puts $outline [format "tile_um %.3f %.3f" $tile_width $tile_height]
puts $outline [format "spine_um %.3f %.3f %.3f %.3f" $spine_west $spine_south $core_east $spine_north]
close $outline

# CHANNEL MOUTHS
# Every pin net of a channel leaves it at one of its two ends, so the rows
# just outside each end take only part of the cells.
foreach channel $channels {
  lassign $channel west east south north
  set west [expr {$west - $mouth_margin}]
  set east [expr {$east + $mouth_margin}]
  create_blockage -region [list $west $north $east [expr {$north + $mouth_depth}]] -max_density $mouth_density
  create_blockage -region [list $west [expr {$south - $mouth_depth}] $east $south] -max_density $mouth_density
}

# NORTH STRIP
# The fill's beat data leaves the interface column north of the spine and
# turns east below the north tile row, over the strip that also carries the
# rotation unit's wires to its west staging SRAMs. That strip, from the column
# to the east end of those SRAMs, takes only part of the cells.
lassign $north_strip_blockage pattern density
foreach inst $srams {
  if {[string match $pattern [$inst getName]]} {
    set box [$inst getBBox]
  }
}
create_blockage -region [list $spine_west [expr {[microns [$box yMax]] + $macro_halo}] \
  [expr {[microns [$box xMax]] + $macro_halo}] $spine_north] -max_density $density

# INTERFACE REGISTERS
set inputs {}
set outputs {}
foreach port [get_ports $interface_ports] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set input_registers [get_cells -of_objects [get_fanout -from $inputs -endpoints_only]]
set output_registers [get_cells -of_objects [get_fanin -to $outputs -startpoints_only]]

# The logic between the ports and their registers, and the gates right
# behind and ahead of those registers, go with them. Left in the spine, each
# register would cross the column's edge twice.
set registers [concat $input_registers $output_registers \
  [get_fanout -from $inputs -only_cells] \
  [get_fanin -to $outputs -only_cells] \
  [get_fanout -from [get_pins -of_objects $input_registers -filter "direction == output"] -levels 1 -only_cells] \
  [get_fanin -to [get_pins -of_objects $output_registers -filter "direction == input"] -levels 1 -only_cells]]

set region [odb::dbRegion_create $block interface_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_west * $dbu)}] [expr {round($core_south * $dbu)}] \
  [expr {round($spine_west * $dbu)}] [expr {round($core_north * $dbu)}]
set group [odb::dbGroup_create $region interface_registers]
set members 0
foreach cell [lsort -unique $registers] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr members
  }
}
puts "interface column: $members cells"

# PINS
set regions [dict create \
  west_north [format "left:%.2f-%.2f" [expr {$spine_north + 2}] [expr {$core_north - 2}]] \
  west_spine [format "left:%.2f-%.2f" [expr {$spine_south + 2}] [expr {$spine_north - 2}]] \
  west_south [format "left:%.2f-%.2f" [expr {$core_south + 2}] [expr {$spine_south - 2}]] \
  south_column [format "bottom:%.2f-%.2f" [expr {$core_west + 2}] [expr {$spine_west - 2}]]]
source $flow_dir/ports.tcl
foreach {group patterns} $pin_groups {
  set_io_pin_constraint -pin_names [ordered_ports $block $patterns] -region [dict get $regions $group]
}

# The scan ports that join a tile directly go over that tile. The rest, the
# top's own chains, stay in the interface column.
set tile_scan_ports {}
foreach entry $tiles {
  set inst [lindex $entry 1]
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
    }
  }
  lappend tile_scan_ports {*}$names
  set box [$inst getBBox]
  set edge [expr {[microns [$box yMin]] > $spine_south ? "top" : "bottom"}]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.2f-%.2f" $edge [expr {[microns [$box xMin]] + 2}] [expr {[microns [$box xMax]] - 2}]]
}
set column_scan_ports {}
foreach name [ordered_ports $block {scan_in[*] scan_out[*]}] {
  if {$name ni $tile_scan_ports} {
    lappend column_scan_ports $name
  }
}
set_io_pin_constraint -pin_names $column_scan_ports -region [dict get $regions south_column]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# TAPS AND POWER
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/colmar_attn/pdn.tcl

source $flow_dir/save.tcl
