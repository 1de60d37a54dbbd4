# STAGE OFFSET
# A broadcast or stall stage must be clocked within 20 ps of the registers
# in its tiles that capture it. Those arrive at the tile's clock pin plus
# the tile's own capture arrival, which its views give.

proc read_capture_arrival {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  if {![regexp {capture_arrival_ps ([0-9.]+)} $text -> arrival]} {
    error "no capture arrival in $file"
  }
  return $arrival
}

proc late_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    return ""
  }
  return $arrival
}

# Target of each stage's clock pin, the mean of those of the tiles that it
# feeds, as a dict of pin name to ps.
proc stage_targets {tiles capture_arrival} {
  set targets {}
  foreach tile $tiles {
    set name [get_full_name $tile]
    set target [expr {[late_arrival [get_pins $name/clk]] + $capture_arrival}]
    set stages [get_fanin -to [get_pins -quiet [list $name/stall $name/bc_*]] -startpoints_only -only_cells]
    foreach pin [get_pins -quiet -of_objects $stages -filter "is_register_clock == 1"] {
      dict lappend targets [get_full_name $pin] $target
    }
  }
  dict for {pin values} $targets {
    dict set targets $pin [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $targets
}

proc mean_offset {targets pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [late_arrival [get_pins $pin]] - [dict get $targets $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# TRIM
# Stages are trimmed a leaf net at a time, to a mean offset within the limit
# of the target. An early group gets a buffer ahead of its clock pins, of the
# size that brings its mean offset nearest the target, kept only where it does. A late group
# first takes its clock from the input of its leaf buffer, one stage earlier,
# once at most, since a second move reached as far as 60 ps.
proc trim_stage_offsets {tiles capture_arrival target limit cells log} {
  trim_clock_groups [stage_targets $tiles $capture_arrival] $target $limit $cells stage_clock $log
}

# PORT REGISTERS
# The registers next to the data ports must be clocked within 5% of the
# period of the clock's mean arrival, the mean over all of its registers,
# from which the port budgets count. Each is aimed at that mean. (Commit
# 8b7f6fa aimed them at their own mean, 22 ps after the clock's in its
# sign-off run.)
proc port_register_targets {clock_name} {
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[string match {*clk*} $name] || [string match {*rst_n*} $name] || [string match scan_* $name]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]]
  set mean [clock_mean_arrival $clock_name]
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects $registers -filter "is_register_clock == 1"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]
        || [string match attn_tile* [get_property $cell ref_name]]} {
      continue
    }
    if {$clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  set targets {}
  foreach pin [dict keys $arrivals] {
    dict set targets $pin $mean
  }
  return $targets
}

# Mean late arrival at the clock pins of the clock's registers, macros and
# tiles left out.
proc clock_mean_arrival {clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name] -filter "is_register_clock == 1"] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]
        || [string match attn_tile* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [late_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no clock arrives at the registers of $clock_name"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Worst slew at the given pins, at the slow corner.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Trims the leaf nets of the clock pins in targets, a dict of pin name to
# target arrival, to a mean offset within limit of target. With moves 0 a
# late group is left as it is: a leaf net moved to an earlier tap loads
# that tap's net, and in commit 8b7f6fa five such moves on the port
# registers left 192 clock pins at 111.7 ps of slew at TT.
proc trim_clock_groups {targets target limit cells prefix log {moves 1}} {
  global block clock_trim_slew
  set serial 0
  set groups {}
  dict for {pin pin_target} $targets {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  dict for {net pins} $groups {
    set iterms [lmap pin $pins { sta::sta_to_db_pin [get_pins $pin] }]
    set moved 0
    for {set step 0} {$step < 4} {incr step} {
      set mean [mean_offset $targets $pins]
      if {abs($mean - $target) <= $limit} {
        puts $log [format "%s: %d stages, mean offset %.1f ps kept" $net [llength $pins] $mean]
        break
      }
      set driver [clock_driver [lindex $iterms 0]]
      if {$mean > $target + $limit} {
        if {!$moves || $moved || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
            || [string match ${prefix}_* [$driver getName]]} {
          puts $log [format "%s: mean offset %.1f ps, left with no earlier tap" $net $mean]
          break
        }
        set upper [input_net $driver]
        global_route -start_incremental
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $upper
        }
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts $log [format "%s: %d stages, mean offset %.1f ps, clock moved to %s" $net [llength $pins] $mean [$upper getName]]
        set moved 1
        continue
      }
      set x 0.0
      set y 0.0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set dbu [$block getDefUnits]
      set location [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
      incr serial
      global_route -start_incremental
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pins] -location $location \
        -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
      global_route -end_incremental
      estimate_parasitics -global_routing
      set buffer [clock_driver [lindex $iterms 0]]
      set best ""
      set best_mean ""
      set best_fits 0
      foreach cell $cells {
        replace_cell [get_cells [$buffer getName]] $cell
        set trial [mean_offset $targets $pins]
        set fits [expr {[worst_slew $pins] <= $clock_trim_slew}]
        if {$best eq "" || ($fits && !$best_fits)
            || ($fits == $best_fits && abs($trial - $target) < abs($best_mean - $target))} {
          set best $cell
          set best_mean $trial
          set best_fits $fits
        }
      }
      if {abs($best_mean - $target) >= abs($mean - $target)} {
        set feed [input_net $buffer]
        set buffer_net [[lindex $iterms 0] getNet]
        global_route -start_incremental
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $feed
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts $log [format "%s: mean offset %.1f ps, no buffer size brings it nearer %.0f ps" $net $mean $target]
        break
      }
      replace_cell [get_cells [$buffer getName]] $best
      puts $log [format "%s: %d stages, mean offset %.1f ps, buffer %s of %s added for %.1f ps, slew %.1f ps%s" \
        $net [llength $pins] $mean [$buffer getName] $best $best_mean [worst_slew $pins] \
        [expr {$best_fits ? "" : ", over the trim's bound with every size"}]]
    }
  }
}

proc write_offsets {file targets} {
  set report [open $file w]
  puts $report [format "%-60s %9s %9s" pin target_ps offset_ps]
  dict for {pin target} $targets {
    puts $report [format "%-60s %9.1f %9.1f" $pin $target [expr {[late_arrival [get_pins $pin]] - $target}]]
  }
  close $report
}

proc write_stage_offsets {file tiles capture_arrival} {
  write_offsets $file [stage_targets $tiles $capture_arrival]
}
