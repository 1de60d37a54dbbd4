# INTERFACE COLUMN MEMBERS
# Cells that the repairs and the tree add join no group, and the legalizer
# keeps them out of the interface column, up to 80 um from the registers that
# they serve. A new cell whose every load is a member or a port on the
# column's edge joins the column's group, and is put at the middle of its
# loads before legalizing. A clock buffer that drives other clock buffers
# joins where the tree builder put it: moved to the middle of its loads, it
# lengthened its own input wire by up to 40 um and clocked its subtree of
# port registers up to 44 ps after the mean (eco stage of commit 8b7f6fa).
proc join_interface_column {} {
  set block [ord::get_db_block]
  set group [$block findGroup interface_registers]
  set column [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  set kept 0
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
    set drives_tree 0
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
        if {[$net getSigType] eq "CLOCK"} {
          foreach load_output [[$term getInst] getITerms] {
            if {[$load_output isOutputSignal] && [$load_output getNet] ne "NULL"
                && [[$load_output getNet] getSigType] eq "CLOCK"} {
              set drives_tree 1
            }
          }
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
    if {!$drives_tree} {
      $inst setLocation [expr {round($x / $loads)}] [expr {round($y / $loads)}]
    } else {
      incr kept
    }
    incr joined
  }
  puts "interface column: $joined cells joined, $kept clock buffers of them where the tree put them"
}
