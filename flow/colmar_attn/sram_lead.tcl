# SRAM LEAD
# The lead of an SRAM is the mean late clock arrival at the registers that
# drive its inputs, less the late arrival at its clock pin.

proc sram_lead {sram} {
  set name [get_full_name $sram]
  set clock_arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set input_pins [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  set registers [get_fanin -to $input_pins -startpoints_only -only_cells]
  set total 0.0
  set count 0
  foreach clock_pin [get_pins -quiet -of_objects $registers -filter "is_register_clock == 1"] {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0 || $clock_arrival eq "" || $clock_arrival eq "INF"} {
    return [list $clock_arrival "" "" $count]
  }
  set mean [expr {$total / $count}]
  return [list $clock_arrival $mean [expr {$mean - $clock_arrival}] $count]
}

proc write_sram_leads {file srams} {
  set report [open $file w]
  puts $report [format "%-36s %10s %10s %9s %6s" sram clock_ps inputs_ps lead_ps regs]
  foreach sram $srams {
    lassign [sram_lead $sram] clock_arrival mean lead count
    if {$lead eq ""} {
      puts $report [format "%-36s %10s %10s %9s %6d" [get_full_name $sram] $clock_arrival - - $count]
    } else {
      puts $report [format "%-36s %10.1f %10.1f %9.1f %6d" [get_full_name $sram] $clock_arrival $mean $lead $count]
    }
  }
  close $report
}

# LEAD TRIM
# Routing moves a lead by up to 15 ps either way from what the tree builder
# built, which is most of the 40 to 60 ps window, so the leads are trimmed
# on global routes. An SRAM whose lead is too short takes its clock from the
# input of its leaf buffer, one stage earlier, once at most, since the wire
# to a higher net is routed far from its estimate. One whose lead is too long
# gets a buffer at its clock pin, of the size that leaves the lead deepest
# inside the window, and the buffer stays only where that is deeper than
# before. A buffer moves a lead by 17 ps at least, so a lead just inside
# the window's top is often best left alone. A
# buffer at the pin delays it by 17 ps at least, against its 25 fF.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      return [$other getNet]
    }
  }
  return ""
}

# A lead buffer's clock is taken one stage earlier where that leaves the
# lead deeper in the window, or beyond it, where the next round adds a buffer
# at the pin: from the input of the buffer that drives it, or,
# where the SRAM's own clock gate drives it, the gate takes its clock from
# the input of its leaf buffer. The gain is that buffer's delay and wire as
# timed now.
proc earlier_tap {sram buffer lead window log} {
  set name [get_full_name $sram]
  set tap [$buffer findITerm A]
  set driver [clock_driver $tap]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set tap [$driver findITerm CLK]
    set driver [clock_driver $tap]
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts $log "$name: no buffer ahead of the lead buffer"
    return 0
  }
  set tap_pin [get_pins [[$tap getInst] getName]/[[$tap getMTerm] getName]]
  set gain [expr {[get_property $tap_pin arrival_max_rise] - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  set after [expr {$lead + $gain}]
  if {[window_margin $after $window] <= [window_margin $lead $window] && $after <= [lindex $window 1]} {
    puts $log [format "%s: lead %.1f ps, about %.1f ps one stage earlier" $name $lead $after]
    return 0
  }
  set net [$tap getNet]
  set upper [input_net $driver]
  $tap disconnect
  $tap connect $upper
  puts $log [format "%s: lead %.1f ps, %s moved from %s to %s for about %.1f ps" \
    $name $lead [[$tap getInst] getName] [$net getName] [$upper getName] $after]
  return 1
}

# Margin of a lead inside the window, negative outside it.
proc window_margin {lead window} {
  lassign $window low high
  return [expr {min($lead - $low, $high - $lead)}]
}

# With routed 1 the layout is routed and extracted: a lead is trimmed by a
# buffer at its pin, or, where a short lead has a lead buffer, by a resize of
# it or a step past the SRAM's clock gate, which moves the gate's clock pin.
# The caller's incremental route routes the new nets, and the lead is
# measured again after it.
proc trim_sram_leads {srams low high window cells log {routed 0}} {
  global block
  set dbu [$block getDefUnits]
  set serial 0
  set prefix [expr {$routed ? "sram_lead_eco" : "sram_lead"}]
  foreach sram $srams {
    set name [get_full_name $sram]
    set iterm [[$block findInst $name] findITerm clk]
    set moved 0
    for {set step 0} {$step < 4} {incr step} {
      set lead [lindex [sram_lead $sram] 2]
      if {$lead eq ""} {
        puts $log "$name: no lead figure"
        break
      }
      if {$lead >= $low && $lead <= $high} {
        puts $log [format "%s: lead %.1f ps kept" $name $lead]
        break
      }
      set driver [clock_driver $iterm]

      # An SRAM's clock comes through its own clock gate, so a short lead has
      # no earlier tap once routed. A lead buffer that the trim on global
      # routes put at the pin is then resized to the size that leaves the
      # lead deepest in the window, or taken out where its own delay does.
      if {$lead < $low && $routed && $driver ne "" && [string match sram_lead_* [$driver getName]]} {
        set buffer_name [$driver getName]
        set original [[$driver getMaster] getName]
        set best $original
        set best_lead $lead
        foreach cell $cells {
          replace_cell [get_cells $buffer_name] $cell
          set trial [lindex [sram_lead $sram] 2]
          if {[window_margin $trial $window] > [window_margin $best_lead $window]} {
            set best $cell
            set best_lead $trial
          }
        }
        replace_cell [get_cells $buffer_name] $best
        set feed_pin [get_pins $buffer_name/A]
        set delay [expr {[get_property [get_pins $name/clk] arrival_max_rise] - [get_property $feed_pin arrival_max_rise]}]
        set after [expr {$best_lead + $delay}]
        if {[window_margin $after $window] > [window_margin $best_lead $window]} {
          set feed [input_net $driver]
          set own_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $feed
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $own_net
          puts $log [format "%s: lead %.1f ps, lead buffer taken out for about %.1f ps" $name $lead $after]
        } elseif {[window_margin $best_lead $window] < 0 && [earlier_tap $sram $driver $best_lead $window $log]} {
          continue
        } elseif {$best ne $original} {
          puts $log [format "%s: lead %.1f ps, lead buffer %s from %s to %s for %.1f ps" $name $lead $buffer_name $original $best $best_lead]
        } else {
          puts $log [format "%s: lead %.1f ps, no size of the lead buffer leaves it deeper in the window" $name $lead]
        }
        break
      }

      if {$lead < $low} {
        if {$routed || $moved || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [string match sram_lead_* [$driver getName]]} {
          puts $log [format "%s: lead %.1f ps, left with no earlier tap" $name $lead]
          break
        }
        set net [$iterm getNet]
        set upper [input_net $driver]
        global_route -start_incremental
        $iterm disconnect
        $iterm connect $upper
        global_route -end_incremental
        estimate_parasitics -global_routing
        puts $log [format "%s: lead %.1f ps, clock moved from %s to %s" $name $lead [$net getName] [$upper getName]]
        set moved 1
        # The gate's own net can lie far from the pin. In the 32-lane top the
        # move left three leads 30 to 40 ps shorter, so a move that leaves the
        # lead further outside the window is taken back.
        set after [lindex [sram_lead $sram] 2]
        if {$after ne "" && [window_margin $after $window] < [window_margin $lead $window]} {
          global_route -start_incremental
          $iterm disconnect
          $iterm connect $net
          global_route -end_incremental
          estimate_parasitics -global_routing
          puts $log [format "%s: lead %.1f ps there, clock moved back to %s" $name $after [$net getName]]
        }
        continue
      }
      set box [$iterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      incr serial
      if {!$routed} {
        global_route -start_incremental
      }
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list [get_pins $name/clk]] \
        -location $location -buffer_name ${prefix}_$serial -net_name ${prefix}_net_$serial
      if {!$routed} {
        global_route -end_incremental
        estimate_parasitics -global_routing
      }
      set buffer [clock_driver $iterm]
      set best ""
      set best_lead ""
      foreach cell $cells {
        replace_cell [get_cells [$buffer getName]] $cell
        set trial [lindex [sram_lead $sram] 2]
        if {$best eq "" || [window_margin $trial $window] > [window_margin $best_lead $window]} {
          set best $cell
          set best_lead $trial
        }
      }
      if {[window_margin $best_lead $window] <= [window_margin $lead $window]} {
        set feed [input_net $buffer]
        set own_net [$iterm getNet]
        if {!$routed} {
          global_route -start_incremental
        }
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own_net
        if {!$routed} {
          global_route -end_incremental
          estimate_parasitics -global_routing
        }
        puts $log [format "%s: lead %.1f ps, no buffer size leaves it deeper in the window" $name $lead]
        break
      }
      replace_cell [get_cells [$buffer getName]] $best
      puts $log [format "%s: lead %.1f ps, buffer %s of %s added for %.1f ps" $name $lead [$buffer getName] $best $best_lead]
    }
  }
}
