set path_count 10

# REPORT CHECK
# Run in plain tclsh with LOGS set, the script reads the logs of the timing
# sessions instead. Every section that a session prints must be there and
# every line of its own must parse, or the check fails.
if {[info exists ::env(LOGS)]} {
  set failures 0
  set passes 0
  proc miss {log detail} {
    global failures
    puts "FAIL flat_timing_report: [file tail $log] $detail"
    incr failures
  }
  foreach log $::env(LOGS) {
    if {![regexp {_([a-z]+)_([A-Z]+)\.log$} $log -> mode corner]} {
      miss $log "is not named flat_timing_MODE_CORNER.log"
      continue
    }
    if {![file exists $log]} {
      miss $log "is missing"
      continue
    }
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set results {}
    set tables {}
    set table ""
    set done 0
    set header 0
    foreach line $lines {
      if {[regexp {^(Error|FAIL flat_timing:)} $line]} {
        miss $log "stopped: $line"
        continue
      }
      if {![regexp {^(SECTION|NOTE|PASS|FAIL|PATHS|PATH|END|DONE)\M} $line word]} {
        continue
      }
      switch -- $word {
        SECTION {
          if {[regexp "^SECTION $mode $corner crpr (on|off)\$" $line]} {
            set header 1
          } else {
            miss $log "cannot read '$line'"
          }
        }
        NOTE {
          if {![regexp {^NOTE reference (\w+) (\S+) arrival ([-0-9.]+) ([-0-9.]+) ps$} $line]} {
            miss $log "cannot read '$line'"
          }
        }
        PASS - FAIL {
          if {[regexp {^(PASS|FAIL) (\w+): (.+)$} $line -> verdict name detail] && [regexp {slack -?[0-9.]+ ps|^no timed path|^[0-9]+ of [0-9]+ register clock pins} $detail]} {
            dict set results $name $verdict
            puts $line
          } else {
            miss $log "cannot read '$line'"
          }
        }
        PATHS {
          if {[regexp "^PATHS $mode $corner (setup|hold)\$" $line -> table]} {
            dict set tables $table 0
          } else {
            miss $log "cannot read '$line'"
          }
        }
        PATH {
          set number {-?[0-9]+\.[0-9]+}
          if {$table ne "" && [regexp "^PATH (\[0-9\]+) slack ($number) launch ($number|port|ignored) capture ($number|port|ignored) from (\\S+) to (\\S+)\$" $line]} {
            dict incr tables $table
          } else {
            miss $log "cannot read '$line'"
          }
        }
        END {
          if {$table ne "" && [regexp "^END $mode $corner $table (\[0-9\]+) paths\$" $line -> count] && $count == [dict get $tables $table]} {
            set table ""
          } else {
            miss $log "cannot read '$line'"
          }
        }
        DONE {
          set done [regexp "^DONE $mode $corner\$" $line]
        }
      }
    }
    if {!$header} {
      miss $log "has no section header"
    }
    if {![dict exists $results ${mode}_${corner}_clocked]} {
      miss $log "has no result ${mode}_${corner}_clocked"
    } elseif {[dict get $results ${mode}_${corner}_clocked] eq "FAIL"} {
      incr failures
    } else {
      incr passes
    }
    foreach check {setup hold} {
      foreach group {all stall broadcast} {
        if {![dict exists $results ${mode}_${corner}_${check}_$group]} {
          miss $log "has no result ${mode}_${corner}_${check}_$group"
        } elseif {[dict get $results ${mode}_${corner}_${check}_$group] eq "FAIL"} {
          incr failures
        } else {
          incr passes
        }
      }
      if {![dict exists $tables $check]} {
        miss $log "has no table of the worst $check paths"
      } elseif {[dict get $tables $check] < $path_count} {
        miss $log "lists [dict get $tables $check] $check paths, fewer than $path_count"
      }
    }
    if {!$done} {
      miss $log "did not run to its end"
    }
  }
  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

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
foreach name {DESIGN CORNER NETLISTS LEF_FILES LIB_FILES SDC_FILE SPEF_FILES TILE_MASTER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not given"
  }
}
set corner $::env(CORNER)
set sdc $::env(SDC_FILE)
if {![regexp {\.([a-z]+)\.sdc$} $sdc -> mode]} {
  give_up "$sdc is not named LEVEL.MODE.sdc"
}
set spef_files {}
foreach entry $::env(SPEF_FILES) {
  lassign [split $entry =] path file
  lappend spef_files $path $file
}
foreach file [concat $::env(NETLISTS) $::env(LEF_FILES) $::env(LIB_FILES) $sdc] {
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
# One corner and one mode a session, as in sign-off, so that no view mixes
# two corners and no exception of one mode is left over in the other.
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

# Flat reading names each tile's module after its instance (attn_tile_u_tile_1),
# so the tiles are the top's children whose module carries the master's name.
set tile_master $::env(TILE_MASTER)
set tiles {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  set ref [get_property $child ref_name]
  if {$ref eq $tile_master || [string match ${tile_master}_* $ref]} {
    lappend tiles $child
  }
}
$children finish
if {[llength $tiles] == 0} {
  give_up "no instance of $tile_master"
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

# CONSTRAINTS
# The delivered SDC names the top's own reference pin for each corner and sets
# the clocks propagated. The project SDC would look for the mean over every
# register, tiles included, and time the ports against a tile register.
set sdc_corner $corner
read_sdc $sdc
puts "SECTION $mode $corner crpr [expr {[sta::crpr_enabled] ? "on" : "off"}]"
foreach name [lsort [info globals *_edge]] {
  set words [set ::$name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    continue
  }
  set pin [lindex $words $at+1]
  puts [format "NOTE reference %s %s arrival %.1f %.1f ps" $name [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# PATH GROUPS
# The stall paths pass a tile's stall pin, the broadcast paths its other
# broadcast inputs. Neither group has a timing exception. Each group is held
# as the cell inputs that the tile pins drive, because the router's path
# search through a list of hierarchical pins gave the paths of one tile only.
proc boundary_loads {tile pattern} {
  set loads {}
  foreach pin [get_pins -quiet [get_full_name $tile]/$pattern] {
    foreach load [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]] {
      if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"} {
        lappend loads $load
      }
    }
  }
  return $loads
}
set stall_loads {}
set broadcast_loads {}
foreach tile $tiles {
  set stall [boundary_loads $tile stall]
  set broadcast [boundary_loads $tile bc_*]
  if {[llength $stall] == 0 || [llength $broadcast] == 0} {
    give_up "[get_full_name $tile] has [llength $stall] loads on its stall pin and [llength $broadcast] on its broadcast pins"
  }
  lappend stall_loads {*}$stall
  lappend broadcast_loads {*}$broadcast
}

# Worst path through any of the pins: slack, start and end.
proc worst_path {pins delay} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < [get_property $worst slack_$delay])} {
      set worst $pin
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set ends [find_timing_paths -through $worst -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Clock network delay at a path's launch and capture registers in ps: "port"
# where the path starts or ends at a port, "ignored" on both sides of a bound
# that leaves the clock latency out.
proc clock_arrivals {end delay} {
  set start [get_property $end startpoint]
  set launch port
  if {[get_ports -quiet [get_full_name $start]] eq ""} {
    set register [get_cells -of_objects $start]
    set edge [expr {[regexp {^S?DFFL} [get_property $register ref_name]] ? "fall" : "rise"}]
    set clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"]
    set launch [format %.2f [get_property $clock_pin arrival_${delay}_$edge]]
  }
  set capture port
  if {[get_ports -quiet [get_full_name [get_property $end endpoint]]] eq ""} {
    set capture [format %.2f [expr {[$end target_clk_delay] * 1e12}]]
  }
  if {[$end is_path_delay] && $capture == 0.0} {
    return {ignored ignored}
  }
  list $launch $capture
}

# CLOCKED REGISTERS
# Every register of the flat design, the tiles' included, must see its
# clock in both modes. A clock gate whose enable or test enable is held at 1
# by case analysis passes no edge in some timers, which would leave the
# registers behind it out of every figure below without a word.
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $clock_pins] == 0} {
  give_up "no register clock pin in the flat design"
}
result ${mode}_${corner}_clocked [expr {[llength $unclocked] == 0}] \
  [format "%d of %d register clock pins without a clock arrival%s" [llength $unclocked] [llength $clock_pins] \
    [expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]]

# WHOLE DESIGN
foreach {check delay} {setup max hold min} {
  set worst [expr {$delay eq "max" ? [worst_slack -max] : [worst_slack -min]}]
  result ${mode}_${corner}_${check}_all [expr {$worst >= 0}] [format "worst slack %.1f ps over the flat design" $worst]
  foreach {group pins} [list stall $stall_loads broadcast $broadcast_loads] {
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

# WORST PATHS
# The worst endpoints of the whole design, one path each, with the clock
# network delay at both registers.
foreach {check delay} {setup max hold min} {
  puts "PATHS $mode $corner $check"
  set ends [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  set count 0
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    incr count
    lassign [clock_arrivals $end $delay] launch capture
    puts [format "PATH %d slack %.2f launch %s capture %s from %s to %s" $count [get_property $end slack] \
      $launch $capture [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts "END $mode $corner $check $count paths"
}

puts "DONE $mode $corner"
if {$failures > 0} {
  exit 1
}
