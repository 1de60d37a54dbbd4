foreach name {STEP DESIGN SDC_FILES FIGURES_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL deliver_sdc: $name is not given"
    exit 1
  }
}
set step $::env(STEP)
set figures_dir $::env(FIGURES_DIR)
file mkdir $figures_dir

proc mode_of {sdc} {
  if {![regexp {\.([a-z]+)\.sdc$} $sdc -> mode]} {
    error "$sdc is not named LEVEL.MODE.sdc"
  }
  return $mode
}

# Names of the variables that the project SDC sets to a port reference, with their clocks.
proc reference_lines {sdc} {
  set found {}
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
      lappend found $name $clock
    }
  }
  close $channel
  return $found
}

# A delivered SDC carries the design's name, which the derivative's differs
# from that of the constraints it was written from.
proc delivered_sdc {folder sdc} {
  return $folder/$::env(DESIGN).[mode_of $sdc].sdc
}

# DESIGN
# The routed database and its extracted SPEF, with the drivers that sign-off
# sets, so that the clock arrivals are those of sign-off.
proc load_design {} {
  foreach name {ODB_IN SPEF_FILE LEF_FILES LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "FAIL deliver_sdc: $name is not given"
      exit 1
    }
  }
  if {[info exists ::env(TIMING_VIEWS)]} {
    puts "FAIL deliver_sdc: TIMING_VIEWS is set, which drops the drivers from the constraints"
    exit 1
  }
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
  read_db $::env(ODB_IN)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
}

# Port delays as the session holds them, from its own write_sdc: {port {clock min max}}.
proc port_delays {file} {
  write_sdc $file
  set delays {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> value clock side port]} {
      dict set delays $port clock $clock
      dict set delays $port $side [format %.1f $value]
    }
  }
  close $channel
  return $delays
}

# Every data port: direction, worst setup and hold slack in ps ("none" where no
# path is timed), and the clock and delays of its budget ("none" without one).
proc port_figures {channel {delays {}}} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set count 0
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
      [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set figures [list [get_property $port direction]]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
        lappend figures none
      } else {
        lappend figures [format %.3f $slack]
      }
    }
    foreach key {clock min max} {
      lappend figures [expr {[dict exists $delays $name $key] ? [dict get $delays $name $key] : "none"}]
    }
    puts $channel "port $name [join $figures { }]"
    incr count
  }
  return $count
}

# MEASURE
# One session a corner. Each mode's project SDC is read in turn, and the
# reference it finds, the mean arrival and the port slacks are written down.
if {$step eq "measure"} {
  set corner $::env(CORNER)
  load_design
  foreach sdc $::env(SDC_FILES) {
    set mode [mode_of $sdc]
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set channel [open $figures_dir/${mode}_$corner.txt w]
    foreach {name clock} [reference_lines $sdc] {
      set words [set ::$name]
      if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        puts "FAIL deliver_sdc: $mode at $corner gives $name = '$words', no reference pin"
        exit 1
      }
      set pin [lindex $words 3]
      puts $channel [format "reference %s %s %s %.3f %.3f %.3f" $name $clock [get_full_name $pin] \
        [mean_clock_arrival $clock] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set count [port_figures $channel [port_delays $figures_dir/${mode}_$corner.sdc]]
    close $channel
    puts "measured $mode at $corner: $count ports"
  }
  exit 0
}

# Reads one figures file into a dict: references {name {clock pin mean early late}}, ports {name {setup hold}},
# budgets {name {direction clock min max}}.
proc read_figures {file} {
  if {![file exists $file]} {
    error "$file is missing"
  }
  set figures [dict create references {} ports {} budgets {}]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^reference (\w+) (\w+) (\S+) (\S+) (\S+) (\S+)$} $line -> name clock pin mean early late]} {
      dict set figures references $name [list $clock $pin $mean $early $late]
    } elseif {[regexp {^port (\S+) (input|output) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port direction setup hold clock min max]} {
      dict set figures ports $port [list $setup $hold]
      dict set figures budgets $port [list $direction $clock $min $max]
    } else {
      error "$file: cannot read '$line'"
    }
  }
  close $channel
  return $figures
}

# Worst of a list of slacks that may hold "none".
proc worst {slacks} {
  set values [lsearch -all -inline -not -exact $slacks none]
  if {[llength $values] == 0} {
    return none
  }
  return [tcl::mathfunc::min {*}$values]
}

proc one_decimal {value} {
  expr {$value eq "none" ? "none" : [format %.1f $value]}
}

# WRITE
# The project SDC with its port reference written out. Where every corner
# finds the same pin, one line a clock, otherwise one block a corner under
# sdc_corner.
if {$step eq "write"} {
  set corners $::env(CORNERS)
  set sdc_dir $::env(SDC_DIR)
  file mkdir $sdc_dir
  foreach sdc $::env(SDC_FILES) {
    set mode [mode_of $sdc]
    set references [reference_lines $sdc]
    set by_corner {}
    foreach corner $corners {
      dict set by_corner $corner [read_figures $figures_dir/${mode}_$corner.txt]
    }
    set pins_differ 0
    foreach {name clock} $references {
      set pins [lsort -unique [lmap corner $corners {lindex [dict get $by_corner $corner references $name] 1}]]
      if {[llength $pins] > 1} {
        set pins_differ 1
      }
    }

    set block {}
    lappend block "# Port delays count from the clock pin of the register nearest the mean clock"
    lappend block "# arrival at this block's registers, found on the routed $::env(DESIGN) of this build"
    lappend block "# with its extracted parasitics, one session a corner. Arrivals in ps:"
    lappend block "#"
    lappend block [format "#   %-6s %-8s %8s %8s %8s  %s" corner clock mean early late "reference pin"]
    foreach corner $corners {
      foreach {name clock} $references {
        lassign [dict get $by_corner $corner references $name] - pin mean early late
        lappend block [format "#   %-6s %-8s %8.1f %8.1f %8.1f  %s" $corner $clock $mean $early $late $pin]
      }
    }
    lappend block "#"
    lappend block "# Worst port slack with these constraints, in ps:"
    lappend block "#"
    lappend block [format "#   %-6s %8s %8s" corner setup hold]
    foreach corner $corners {
      set ports [dict values [dict get $by_corner $corner ports]]
      set setup [worst [lmap entry $ports {lindex $entry 0}]]
      set hold [worst [lmap entry $ports {lindex $entry 1}]]
      lappend block [format "#   %-6s %8s %8s" $corner [one_decimal $setup] [one_decimal $hold]]
    }
    if {$pins_differ} {
      lappend block "#"
      lappend block "# The pin differs by corner, so sdc_corner ([join $corners {, }]) must be set before this file is read."
      lappend block "if {!\[info exists sdc_corner\]} {"
      lappend block "  error \"set sdc_corner to one of [join $corners {, }] before reading [file tail $sdc]\""
      lappend block "}"
      lappend block "switch -- \$sdc_corner {"
      foreach corner $corners {
        lappend block "  $corner {"
        foreach {name clock} $references {
          set pin [lindex [dict get $by_corner $corner references $name] 1]
          lappend block "    set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        }
        lappend block "  }"
      }
      lappend block "  default {"
      lappend block "    error \"sdc_corner is \$sdc_corner, not one of [join $corners {, }]\""
      lappend block "  }"
      lappend block "}"
    } else {
      foreach {name clock} $references {
        set pin [lindex [dict get $by_corner [lindex $corners 0] references $name] 1]
        lappend block "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      }
    }

    # The helper's lines go, and the block takes the place of the first. The
    # helper set the clocks propagated once the tree was built, so the delivered
    # file does so itself after its last clock.
    set channel [open $sdc]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set last_clock -1
    for {set index 0} {$index < [llength $lines]} {incr index} {
      if {[regexp {^\s*create_(generated_)?clock\s} [lindex $lines $index]]} {
        set last_clock $index
      }
    }
    if {$last_clock < 0} {
      puts "FAIL deliver_sdc: [file tail $sdc] creates no clock"
      exit 1
    }
    set propagated {
      "# The block's clock tree is built: its clocks are propagated."
      "set_propagated_clock \[all_clocks\]"
    }
    set lines [linsert $lines [expr {$last_clock + 1}] {*}$propagated]
    set out {}
    set placed 0
    foreach line $lines {
      if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival} $line]} {
        if {!$placed} {
          lappend out {*}$block
          set placed 1
        }
        continue
      }
      lappend out $line
    }
    if {!$placed} {
      puts "FAIL deliver_sdc: [file tail $sdc] has no port reference to write out"
      exit 1
    }
    set text [join $out \n]\n
    foreach pattern {{\msource\M} at_mean_arrival mean_clock_arrival /opt/} {
      if {[regexp $pattern $text]} {
        puts "FAIL deliver_sdc: the delivered [file tail $sdc] still holds '$pattern'"
        exit 1
      }
    }
    set channel [open [delivered_sdc $sdc_dir $sdc] w]
    puts -nonewline $channel $text
    close $channel
    puts "wrote [delivered_sdc $sdc_dir $sdc]"

    # Port table for the integration notes, one row a bus and budget.
    set groups {}
    set first [lindex $corners 0]
    dict for {port budget} [dict get $by_corner $first budgets] {
      set base $port
      set index ""
      regexp {^(.*)\[([0-9]+)\]$} $port -> base index
      dict lappend groups [list $base {*}$budget] [list $port $index]
    }
    set rows {}
    dict for {key members} $groups {
      lassign $key base direction clock min max
      set indices [lsort -dictionary [lmap member $members {lindex $member 1}]]
      if {[lindex $indices 0] eq ""} {
        set label $base
      } elseif {[llength $indices] == 1} {
        set label "$base\[[lindex $indices 0]\]"
      } else {
        set label "$base\[[lindex $indices 0]:[lindex $indices end]\]"
      }
      set row [list "``$label``" [llength $members] $direction $clock \
        [expr {$max eq "none" ? "none" : "$min to $max"}]]
      foreach side {0 1} {
        foreach corner $corners {
          lappend row [one_decimal [worst [lmap member $members {
            lindex [dict get $by_corner $corner ports [lindex $member 0]] $side}]]]
        }
      }
      lappend rows $row
    }
    set channel [open $figures_dir/ports_$mode.rst w]
    puts $channel ".. list-table::"
    puts $channel "   :header-rows: 1"
    puts $channel ""
    set header [list Ports Count Direction Clock "Budget, min to max (ps)"]
    foreach side {setup hold} {
      foreach corner $corners {
        lappend header "$side $corner"
      }
    }
    foreach row [concat [list $header] [lsort -index 0 $rows]] {
      puts $channel "   * - [lindex $row 0]"
      foreach cell [lrange $row 1 end] {
        puts $channel "     - $cell"
      }
    }
    close $channel
  }
  exit 0
}

# CHECK
# Each delivered SDC is read at one corner, exactly as delivered, and must
# give every port the slack that the project SDC gave it there.
if {$step eq "check"} {
  set corner $::env(CORNER)
  set sdc_dir $::env(SDC_DIR)
  set tolerance 0.01
  load_design
  set sdc_corner $corner
  set failures 0
  foreach sdc $::env(SDC_FILES) {
    set mode [mode_of $sdc]
    set delivered [delivered_sdc $sdc_dir $sdc]
    if {[catch {set expected [read_figures $figures_dir/${mode}_$corner.txt]} message]} {
      puts "FAIL sdc_${mode}_$corner: $message"
      incr failures
      continue
    }
    if {![file exists $delivered]} {
      puts "FAIL sdc_${mode}_$corner: $delivered is missing"
      incr failures
      continue
    }
    # The file is read as delivered, with no command added.
    read_sdc $delivered
    set channel [open $figures_dir/${mode}_${corner}_delivered.txt w]
    port_figures $channel
    close $channel
    set found [read_figures $figures_dir/${mode}_${corner}_delivered.txt]
    set worst_gap 0.0
    set worst_port ""
    set mismatches {}
    dict for {port figures} [dict get $expected ports] {
      if {![dict exists $found ports $port]} {
        lappend mismatches "$port missing"
        continue
      }
      foreach want $figures got [dict get $found ports $port] {
        if {($want eq "none") != ($got eq "none")} {
          lappend mismatches "$port timed in one file only"
        } elseif {$want ne "none" && abs($want - $got) > $worst_gap} {
          set worst_gap [expr {abs($want - $got)}]
          set worst_port $port
        }
      }
    }
    set ports [dict values [dict get $found ports]]
    set setup [worst [lmap entry $ports {lindex $entry 0}]]
    set hold [worst [lmap entry $ports {lindex $entry 1}]]
    set passed [expr {[llength $mismatches] == 0 && $worst_gap <= $tolerance}]
    if {!$passed} {
      incr failures
    }
    set detail [format "%d ports, worst setup %s ps and hold %s ps, largest gap to the project SDC %.3f ps%s" \
      [dict size [dict get $expected ports]] $setup $hold $worst_gap [expr {$worst_port eq "" ? "" : " at $worst_port"}]]
    if {[llength $mismatches]} {
      append detail ", [llength $mismatches] ports differ ([lindex $mismatches 0])"
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] sdc_${mode}_$corner: $detail"
  }
  exit [expr {$failures > 0}]
}

puts "FAIL deliver_sdc: STEP is $step, not measure, write or check"
exit 1
