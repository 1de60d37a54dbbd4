set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
set settings_file $flow_dir/$design/settings.tcl
if {[info exists ::env(SETTINGS)]} {
  set settings_file $::env(SETTINGS)
}
source $flow_dir/scan_procs.tcl

# TARGETS
# These come from the specification and are kept apart from the flow
# settings, which are checked against them.
set tile_target {
  level tile utilization 0.68 utilization_tolerance 0.01 chains 10 chain_limit 1000
  top_layer M5 pin_layer M5 supply_pin_layer M6
}
set top_target {
  level top chains 20 chain_limit 1000 top_layer M7 channel 12.0 tile_chains 10
}
set targets [dict create \
  attn_tile $tile_target attn_tile_l32 $tile_target \
  colmar_attn [concat $top_target tile_master attn_tile] colmar_attn_l32 [concat $top_target tile_master attn_tile_l32]]
set target [dict get $targets $design]

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc box_area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

proc core_cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_tap $inst]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

# The settings are read in an interpreter of their own, so that their names
# stay apart from the check's. A derivative's settings source its base level's.
set settings [interp create]
$settings eval [list source $settings_file]
proc setting {name} {
  global settings
  return [$settings eval [list set $name]]
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# FLOORPLAN UTILIZATION
# Measured after the scan swap and before any repair, where the core holds
# exactly the synthesized cells and their scan twins.
if {[dict exists $target utilization]} {
  read_def $::env(FLOORPLAN_DEF)
  set block [ord::get_db_block]
  set utilization [expr {[core_cell_area $block] / [box_area [$block getCoreArea]]}]
  set goal [dict get $target utilization]
  result utilization_setting [expr {[setting core_utilization] == $goal}] \
    "core_utilization [setting core_utilization], target $goal"
  result utilization [expr {abs($utilization - $goal) <= [dict get $target utilization_tolerance]}] \
    [format "%.3f of the core after the scan swap, target %.2f" $utilization $goal]
  odb::dbChip_destroy [[ord::get_db] getChip]
}

read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed_utilization [expr {[core_cell_area $block] / ([box_area [$block getCoreArea]] - $macro_area)}]
puts [format "NOTE placed standard cells fill %.3f of the core outside the macros" $placed_utilization]

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set signal_top [lindex [split [setting signal_layers] -] end]
set clock_top [lindex [split [setting clock_layers] -] end]
result routing_layers [expr {[layer_number $signal_top] <= [layer_number $top_layer] \
  && [layer_number $clock_top] <= [layer_number $top_layer] && [setting max_signal_layer] eq $top_layer}] \
  "signals [setting signal_layers], clock [setting clock_layers], limit $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"

# PIN SIDES
proc pin_side {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}

if {[dict get $target level] eq "tile"} {
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[pin_side $block $bterm] ne "south" || $layer ne [dict get $target pin_layer]} {
      lappend misplaced [$bterm getName]
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] signal pins off the south edge or off [dict get $target pin_layer] [lrange $misplaced 0 4]"

  set clock_box [[$block findBTerm clk] getBBox]
  set offset [microns [expr {[$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]}]]
  set offset [expr {abs($offset) / 2}]
  result clock_pin [expr {$offset <= 1.0}] [format "clk %.2f um from the centre of the south edge" $offset]

  set supply_layers {}
  foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result supply_pins [expr {$supply_layers eq [dict get $target supply_pin_layer]}] "supply pins on $supply_layers"
}

# TOP ARRANGEMENT
set chain_count [dict get $target chains]
if {[dict get $target level] eq "top"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $target tile_master]} {
      regexp {([0-9]+)[^0-9]*$} [$inst getName] -> head
      lappend tiles [list $head $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  result tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"

  set north_bottom [$die yMax]
  set south_top [$die yMin]
  set column_east [$die xMax]
  set wrong {}
  foreach entry $tiles {
    lassign $entry head inst
    set box [$inst getBBox]
    set column_east [expr {min($column_east, [$box xMin])}]
    if {$head < 4} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      set expected R0
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
      set expected MX
    }
    if {[$inst getOrient] ne $expected} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result orientation [expr {[llength $wrong] == 0 && $north_bottom > $south_top}] \
    "north row R0 above the south row MX; wrong: $wrong"

  set widest 0.0
  set narrowest 1e9
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [microns [expr {[[[lindex $tiles $right 1] getBBox] xMin] - [[[lindex $tiles $left 1] getBBox] xMax]}]]
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
  }
  result channels [expr {$narrowest > 0 && $widest <= [dict get $target channel]}] \
    [format "tile channels %.2f to %.2f um, limit %.1f" $narrowest $widest [dict get $target channel]]

  set outside {}
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box yMin] < $south_top || [$box yMax] > $north_bottom || [$box xMin] < $column_east} {
      lappend outside [$inst getName]
    }
  }
  result srams_in_spine [expr {[llength $srams] == 13 && [llength $outside] == 0}] \
    "[llength $srams] SRAMs, outside the spine: $outside"

  # Keep-outs are checked against every standard cell, taps included.
  set halo [expr {round([setting macro_halo] * [$block getDefUnits])}]
  set intruders 0
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $macro_boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        break
      }
    }
  }
  result keepouts [expr {[setting macro_halo] > 0 && $intruders == 0}] \
    "$intruders cells inside the [setting macro_halo] um keep-outs of [llength $macro_boxes] macros"

  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set side [pin_side $block $bterm]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    } elseif {[string match kv_* $name]} {
      set placed [expr {$side eq "west" && $y >= $north_bottom}]
    } elseif {[regexp {^(clk|rst_n|q_)} $name]} {
      set placed [expr {$side eq "west" && $y > $south_top && $y < $north_bottom}]
    } elseif {[regexp {^(out_|kwb_)} $name]} {
      set placed [expr {$side eq "west" && $y <= $south_top}]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] && $chain >= $chain_count} {
      set head [expr {($chain - $chain_count) / [dict get $target tile_chains]}]
      set tile_box [[lindex $tiles $head 1] getBBox]
      set edge [expr {$head < 4 ? "north" : "south"}]
      set placed [expr {$side eq $edge && $x > [$tile_box xMin] && $x < [$tile_box xMax]}]
    } elseif {[regexp {^(cfg_|scan_)} $name]} {
      set placed [expr {$side eq "south" && $x <= $column_east}]
    } else {
      set placed 0
    }
    if {!$placed} {
      lappend misplaced $name
    }
  }
  result pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins outside their stretch of edge [lrange $misplaced 0 4]"
}

# SCAN CHAINS
set limit [dict get $target chain_limit]
result chain_setting [expr {[setting scan_chains] == $chain_count && [setting scan_chain_limit] <= $limit}] \
  "scan_chains [setting scan_chains], limit [setting scan_chain_limit]"

# Repair may have buffered the links, so a link is followed through buffers
# and inverters to the next scan input or scan output port.
proc scan_loads {net} {
  set next ""
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [is_scan_flop $master_name]} {
        set next $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master_name]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $next $ports]
}

set on_chain [dict create]
set longest 0
set faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend faults "chain $index has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    lassign [scan_loads $net] next ports
    if {$out_port in $ports} {
      break
    }
    if {$next eq "" || [dict exists $on_chain $next]} {
      lappend faults "chain $index breaks after $length flops"
      break
    }
    dict set on_chain $next $index
    incr length
    lassign [clock_source [[$next findITerm CLK] getNet]] root inverted
    if {[string match SDFL* [[$next getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    lappend domains "$root $inverted"
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set longest [expr {max($longest, $length)}]
  if {$length > $limit} {
    lappend faults "chain $index has $length flops"
  }
  if {[llength [lsort -unique $domains]] > 1} {
    lappend faults "chain $index mixes [lsort -unique $domains]"
  }
  if {$last ne "" && [string match {*sync*stage\[0\]*} [$last getName]]} {
    lappend faults "chain $index ends on [$last getName]"
  }
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    incr loose
  }
}
result chains [expr {[llength $faults] == 0 && $loose == 0}] \
  "$chain_count chains of at most $longest flops, $loose scan flops off every chain [lrange $faults 0 3]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
