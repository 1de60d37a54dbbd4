set failures 0
proc result {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc give_up {detail} {
  puts "FAIL flat_timing: $detail"
  exit 1
}

# INPUTS
foreach name {DESIGN CORNER NETLISTS LEF_FILES LIB_FILES SDC_FILES SPEF_FILES TILE_MASTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not given"
  }
}
set corner $::env(CORNER)
set spef_files {}
foreach entry $::env(SPEF_FILES) {
  lassign [split $entry =] path file
  lappend spef_files $path $file
}
foreach file [concat $::env(NETLISTS) $::env(LEF_FILES) $::env(LIB_FILES) $::env(SDC_FILES)] {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}
foreach {path file} $spef_files {
  if {![file exists $file]} {
    give_up "$file is missing"
  }
}

# DESIGN
# One corner is loaded, as in sign-off, so that no view mixes two corners.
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
set tiles [get_cells -quiet -filter "ref_name == $::env(TILE_MASTER)" *]
if {[llength $tiles] == 0} {
  give_up "no cell matches $::env(TILE_MASTER)"
}

# PARASITICS
# The top's SPEF is read at the top and each tile's at its instance.
foreach {path file} $spef_files {
  if {$path eq "top"} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# PATH GROUPS
# The stall paths pass a tile's stall pin, the broadcast paths its other
# broadcast inputs. Neither group has a timing exception.
set stall_pins {}
set broadcast_pins {}
foreach tile $tiles {
  set name [get_full_name $tile]
  lappend stall_pins {*}[get_pins $name/stall]
  lappend broadcast_pins {*}[get_pins -quiet $name/bc_*]
}
if {[llength $stall_pins] != [llength $tiles] || [llength $broadcast_pins] == 0} {
  give_up "the tiles have [llength $stall_pins] stall pins and [llength $broadcast_pins] broadcast pins"
}

# Prints the worst path of one group and returns its slack.
proc worst_path {pins delay} {
  set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set startpoint [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  return [list $slack $startpoint $endpoint]
}

# MODES
foreach sdc $::env(SDC_FILES) {
  regexp {\.([a-z]+)\.sdc$} $sdc -> mode
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach {check delay} {setup max hold min} {
    set worst [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
    result ${mode}_${corner}_${check}_all [expr {$worst >= 0}] [format "worst slack %.1f ps over the flat design" $worst]
    foreach {group pins} [list stall $stall_pins broadcast $broadcast_pins] {
      set path [worst_path $pins $delay]
      if {$path eq ""} {
        result ${mode}_${corner}_${check}_$group 0 "no timed path through the $group pins"
        continue
      }
      lassign $path slack startpoint endpoint
      result ${mode}_${corner}_${check}_$group [expr {$slack >= 0}] \
        [format "worst slack %.1f ps, from %s to %s" $slack $startpoint $endpoint]
    }
  }
}

if {$failures > 0} {
  exit 1
}
