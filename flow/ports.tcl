proc ordered_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    set base [string map {{[*]} {}} $pattern]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $pattern} {
        lappend matched [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index] && $bus eq $base && $base ne $pattern} {
        lappend matched [list $index $name]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc track_positions {block layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDefUnits]
  set positions {}
  if {[$layer getDirection] eq "VERTICAL"} {
    foreach x [$grid getGridX] {
      lappend positions [expr {double($x) / $dbu}]
    }
  } else {
    foreach y [$grid getGridY] {
      lappend positions [expr {double($y) / $dbu}]
    }
  }
  return [lsort -real -unique $positions]
}

proc nearest_track {tracks position} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}
