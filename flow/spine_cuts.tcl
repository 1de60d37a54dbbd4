# SPINE CUTS
# Counts the signal nets whose pins lie on both sides of a north-south cut
# through the spine, against the free east-west tracks that the cut crosses.
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set spine_low 0
set spine_high [[$block getDieArea] yMax]
set cuts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $tile_master} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > [[$block getDieArea] yMax] / 2} {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    lappend cuts [list [$box xMin] "west edge of [$inst getName]"]
  } else {
    lappend cuts [list [expr {([$box xMin] + [$box xMax]) / 2}] "across [$inst getName]"]
  }
}
set cuts [lsort -unique -integer -index 0 $cuts]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] <= [[$tech findLayer $max_signal_layer] getRoutingLevel]
      && [$layer getRoutingLevel] >= [[$tech findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]} {
    lappend layers $layer
  }
}

set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL"} {
        lappend blockages [list [$layer getName] [$inst getBBox]]
      }
    }
  }
}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend blockages [list [[$box getTechLayer] getName] $box]
      }
    }
  }
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [$iterm getAvgXY] 1]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] > 1} {
    lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}

set report [open $::env(REPORT_DIR)/spine_cuts.rpt w]
puts $report [format "%-9s %-44s %7s %7s %7s %6s" x_um cut nets tracks M6_free used_pct]
foreach cut $cuts {
  lassign $cut x label
  set crossing 0
  foreach span $nets {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr crossing
    }
  }
  set free 0
  set free_m6 0
  foreach layer $layers {
    set closed {}
    foreach blockage $blockages {
      lassign $blockage name box
      if {$name eq [$layer getName] && [$box xMin] <= $x && [$box xMax] >= $x} {
        lappend closed [list [$box yMin] [$box yMax]]
      }
    }
    set closed [lsort -integer -index 0 $closed]
    set next 0
    foreach y [lsort -integer [[$block findTrackGrid $layer] getGridY]] {
      if {$y <= $spine_low || $y >= $spine_high} {
        continue
      }
      while {$next < [llength $closed] && [lindex $closed $next 1] < $y} {
        incr next
      }
      set open 1
      for {set index $next} {$index < [llength $closed] && [lindex $closed $index 0] <= $y} {incr index} {
        if {[lindex $closed $index 1] >= $y} {
          set open 0
          break
        }
      }
      if {$open} {
        incr free
        if {[$layer getName] eq "M6"} {
          incr free_m6
        }
      }
    }
  }
  puts $report [format "%-9.1f %-44s %7d %7d %7d %6.1f" [expr {double($x) / $units}] $label $crossing $free $free_m6 \
    [expr {100.0 * $crossing / max(1, $free)}]]
}
close $report

# SPINE OVERFLOW
# Sums the overflow that global route reported in gcells inside the spine.
set congestion_file $::env(REPORT_DIR)/congestion.rpt
if {[file exists $congestion_file]} {
  set spine_west [[$block getDieArea] xMax]
  foreach cut $cuts {
    set spine_west [expr {min($spine_west, [lindex $cut 0])}]
  }
  set inside 0
  set outside 0
  set stream [open $congestion_file]
  set text [read $stream]
  close $stream
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline {congestion:([0-9]+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set x [expr {($x0 + $x1) / 2 * $units}]
    set y [expr {($y0 + $y1) / 2 * $units}]
    if {$x >= $spine_west && $y > $spine_low && $y < $spine_high} {
      incr inside $overflow
    } else {
      incr outside $overflow
    }
  }
  set report [open $::env(REPORT_DIR)/spine_cuts.rpt a]
  puts $report "overflow_tracks spine $inside elsewhere $outside"
  close $report
}
