proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_$vt
  }
  if {[regexp {^DFFLQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive vt]} {
    return SDFLx${drive}_$vt
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+$} $master_name]
}

# CLOCK TRACE
# Walks from a clock pin back through buffers, inverters and clock gates to
# the port that drives it, and counts the inversions on the way.
proc clock_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list "logic:[$inst getName]" $inverted]
    }
  }
  return [list "deep:[$net getName]" $inverted]
}
