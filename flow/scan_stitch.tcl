source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan_procs.tcl

# Flop positions are taken along the edge that holds the scan ports (along)
# and away from it (across).
proc position {inst} {
  global scan_port_edge
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$scan_port_edge eq "west" ? [list $y $x] : [list $x $y]}]
}

# Snakes through a strip of flops: away from the port edge in the first half
# of the strip and back in the second, in bands a few rows deep, so that the
# chain starts and ends near the scan ports.
proc strip_order {flops band} {
  set alongs {}
  foreach flop $flops {
    lappend alongs [lindex [position $flop] 0]
  }
  set alongs [lsort -integer $alongs]
  set split [lindex $alongs [expr {[llength $alongs] / 2}]]
  set outward {}
  set inward {}
  foreach flop $flops {
    lassign [position $flop] along across
    set depth [expr {$across / $band}]
    if {$along < $split} {
      lappend outward [list $depth [expr {($depth % 2) ? -$along : $along}] $flop]
    } else {
      lappend inward [list [expr {-$depth}] [expr {($depth % 2) ? $along : -$along}] $flop]
    }
  }
  set order {}
  foreach half [list $outward $inward] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# FLOP GROUPS
set groups [dict create]
set source_of_net [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_scan_flop $master_name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $source_of_net $clock_net]} {
    dict set source_of_net $clock_net [clock_source $clock_net]
  }
  lassign [dict get $source_of_net $clock_net] root inverted
  if {[string match SDFL* $master_name]} {
    set inverted [expr {!$inverted}]
  }
  set edge [expr {$inverted ? "fall" : "rise"}]
  dict lappend groups "$root $edge" $inst
}

# CHAIN COUNTS
# Every group gets one chain, and each spare chain then goes to the group with
# the longest chains, which keeps the longest chain as short as it can be.
# Groups follow the domain order of the settings, so that a constraint can
# name the chain of each domain by its index.
proc group_rank {key} {
  global scan_domain_order
  set rank [lsearch -exact $scan_domain_order [lindex $key 0]]
  return [expr {$rank < 0 ? [llength $scan_domain_order] : $rank}]
}
set keys {}
foreach key [lsort [dict keys $groups]] {
  lappend keys [list [group_rank $key] $key]
}
set keys [lmap entry [lsort -integer -index 0 $keys] {lindex $entry 1}]
if {[llength $keys] > $scan_chains} {
  error "[llength $keys] clock groups of scan flops need more than the $scan_chains chains"
}
set chains_of [dict create]
foreach key $keys {
  dict set chains_of $key 1
}
for {set allotted [llength $keys]} {$allotted < $scan_chains} {incr allotted} {
  set longest ""
  set longest_length 0
  dict for {key chains} $chains_of {
    set length [expr {double([llength [dict get $groups $key]]) / $chains}]
    if {$length > $longest_length} {
      set longest $key
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# CHAIN ORDER
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
foreach key $keys {
  set flops {}
  foreach inst [dict get $groups $key] {
    lappend flops [list [lindex [position $inst] 0] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set parts [dict get $chains_of $key]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set strip {}
    foreach entry [lrange $flops $first $last] {
      lappend strip [lindex $entry 1]
    }
    set order [strip_order $strip $band]

    # A chain must not end on a synchronizer's first stage, whose capture
    # would then be observed at a port. Such a flop moves up the chain.
    for {set slot [expr {[llength $order] - 1}]} {$slot > 0} {incr slot -1} {
      set tail [lindex $order $slot]
      set held 0
      foreach pattern $scan_not_last {
        if {[string match $pattern [$tail getName]]} {
          set held 1
        }
      }
      if {!$held} {
        break
      }
    }
    set order [concat [lreplace $order $slot $slot] [list [lindex $order $slot]]]
    lappend chains [list $key $order]
  }
}

# STITCH
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

set freed_nets {}
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain key order
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block [$flop findITerm QN]]
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    lappend freed_nets $old_net
  }
  $out_port connect $previous

  puts $report [format "chain %d %s length %d first %s last %s" $index $key [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  if {[llength $order] > $scan_chain_limit} {
    puts "WARNING: scan chain $index holds [llength $order] flops, over the limit of $scan_chain_limit"
  }
  incr index
}
close $report

# TIE CLEANUP
# The RTL ties the scan outputs low. A tie cell left with no load is removed.
foreach net [lsort -unique $freed_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

puts "scan stitch: [llength $chains] chains"
source $flow_dir/save.tcl
