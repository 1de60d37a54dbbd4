# INTERFACE COLUMN MEMBERS
# Cells that the repairs and the tree add join no group, and the legalizer
# keeps them out of the interface column, up to 80 um from the registers that
# they serve. A new cell whose every load is a member or a port on the
# column's edge joins the column's group, and is put at the middle of its
# loads before legalizing.
proc join_interface_column {} {
  set block [ord::get_db_block]
  set group [$block findGroup interface_registers]
  set column [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $outputs] == 0} {
      continue
    }
    set loads 0
    set x 0
    set y 0
    set member 1
    foreach output $outputs {
      set net [$output getNet]
      if {$net eq "NULL"} {
        set member 0
        break
      }
      foreach term [$net getITerms] {
        if {$term eq $output || ![$term isInputSignal]} {
          continue
        }
        if {[[$term getInst] getGroup] ne $group} {
          set member 0
          break
        }
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
        incr loads
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found port_x port_y
        if {$port_x < [$column xMin] || $port_x > [$column xMax]
            || $port_y < [$column yMin] || $port_y > [$column yMax]} {
          set member 0
          break
        }
        set x [expr {$x + $port_x}]
        set y [expr {$y + $port_y}]
        incr loads
      }
    }
    if {!$member || $loads == 0} {
      continue
    }
    $group addInst $inst
    $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
    incr joined
  }
  puts "interface column: $joined cells joined"
}
