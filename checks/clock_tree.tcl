set insertion_limit 650.0
set skew_limit 120.0
set direct_sink_limit 200
set sram_lead_min 40.0
set sram_lead_max 60.0
set stage_offset_limit 20.0
set tile_master attn_tile
if {[info exists ::env(TILE_MASTER)]} {
  set tile_master $::env(TILE_MASTER)
}
set tile_count 8

set failures 0
proc result {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc give_up {detail} {
  puts "FAIL clock_tree: $detail"
  exit 1
}

# INPUTS
foreach name {DESIGN NETLISTS LEF_FILES LIB_FILES SDC_FILE SPEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not given"
  }
}
set spef_files {}
foreach entry $::env(SPEF_FILES) {
  lassign [split $entry =] path file
  lappend spef_files $path $file
}
foreach file [concat $::env(NETLISTS) $::env(LEF_FILES) $::env(LIB_FILES) $::env(SDC_FILE)] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# DESIGN
set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(DESIGN)

# CLOCK SINKS
# Flops come from the registers, SRAMs by their clock pin. A flop on the
# falling edge is judged at its falling arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set edge rise
  if {[regexp {^S?DFFL|^SDFL} [get_property [get_property $pin instance] ref_name]]} {
    set edge fall
  }
  lappend sinks $pin $edge
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins [get_full_name $cell]/clk] rise
}
if {[llength $sinks] == 0} {
  give_up "no clock sinks in $::env(DESIGN)"
}

# TREE PRESENCE
# Before the tree is built a clock net reaches thousands of sinks directly.
# No cluster of the tree builder comes near the limit.
set sinks_of_net [dict create]
foreach {pin edge} $sinks {
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr sinks_of_net $net
}
set widest_net ""
set widest 0
dict for {net count} $sinks_of_net {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $direct_sink_limit} {
  give_up "no clock tree yet: net $widest_net drives $widest clock sinks directly"
}

# TIMING
# Missing parasitics end the check, because the figures would then hold the
# pin loads alone.
foreach {path file} $spef_files {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach {path file} $spef_files {
  if {$path eq "top"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# LATENCY
# Insertion is the late arrival at each sink, derates included. Skew is the
# spread of those arrivals over every sink of one clock.
set arrivals [dict create]
foreach {pin edge} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  dict lappend arrivals [get_full_name [lindex $clocks 0]] [list $arrival [get_full_name $pin]]
}
if {[dict size $arrivals] == 0} {
  give_up "no clock arrives at the [expr {[llength $sinks] / 2}] sinks"
}
dict for {clock entries} $arrivals {
  set entries [lsort -real -index 0 $entries]
  lassign [lindex $entries 0] earliest first_pin
  lassign [lindex $entries end] latest last_pin
  set skew [expr {$latest - $earliest}]
  result insertion_$clock [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s over %d sinks, limit %.0f ps" $latest $last_pin [llength $entries] $insertion_limit]
  result skew_$clock [expr {$skew <= $skew_limit}] \
    [format "%.1f ps, earliest at %s (%.1f ps), limit %.0f ps" $skew $first_pin $earliest $skew_limit]
}

# Mean late arrival at the clock pins of a list of cells, and their count.
proc mean_arrival {cells} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet -of_objects $cells -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return [list "" 0]
  }
  return [list [expr {$total / $count}] $count]
}

# SRAM LEAD
# Each SRAM clock pin must lead the mean arrival at the registers that drive
# its inputs by 40 to 60 ps.
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
  set name [get_full_name $cell]
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk"]
  lassign [mean_arrival [get_fanin -to $inputs -startpoints_only -only_cells]] mean count
  if {$mean eq ""} {
    result sram_lead_$name 0 "no register drives its inputs"
    continue
  }
  set lead [expr {$mean - $clock_arrival}]
  result sram_lead_$name [expr {$lead >= $sram_lead_min && $lead <= $sram_lead_max}] \
    [format "%.1f ps ahead of %d input registers, limits %.0f to %.0f ps" $lead $count $sram_lead_min $sram_lead_max]
}

# BROADCAST AND STALL STAGES
# The top's registers that drive a tile's broadcast and stall pins must be
# clocked within 20 ps of the tile's registers that capture them.
# Flat reading names each tile's module after its instance (attn_tile_u_tile_1),
# so a filter on the master's name alone finds the first tile.
set tiles {}
foreach cell [get_cells -quiet *] {
  set ref [get_property $cell ref_name]
  if {$ref eq $tile_master || [string match ${tile_master}_* $ref]} {
    lappend tiles $cell
  }
}
if {[llength $tiles] != $tile_count} {
  give_up "found [llength $tiles] instances of $tile_master, expected $tile_count"
}
foreach tile $tiles {
  set name [get_full_name $tile]
  set pins [get_pins -quiet [list $name/stall $name/bc_*]]
  set stages [get_fanin -to $pins -startpoints_only -only_cells]
  lassign [mean_arrival [get_fanout -from $pins -endpoints_only -only_cells]] capture captures
  if {$capture eq "" || [llength $stages] == 0} {
    result stage_offset_$name 0 "no stage or capture register found"
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $stages -filter "is_register_clock == 1"] {
    set offset [expr {[get_property $pin arrival_max_rise] - $capture}]
    if {abs($offset) >= abs($worst)} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
  }
  result stage_offset_$name [expr {abs($worst) <= $stage_offset_limit}] \
    [format "worst %.1f ps at %s against the mean of %d capture registers (%.1f ps), limit %.0f ps" \
      $worst $worst_pin $captures $capture $stage_offset_limit]
}

if {$failures > 0} {
  exit 1
}
