source [file dirname [file normalize [info script]]]/load.tcl
source $flow_dir/scan_procs.tcl

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# MASTER SWAP
# The scan twins have two more pins, which dbInst swapMaster refuses, so each
# flop is rebuilt under its own name with its nets and placement group moved
# across.
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend left_plain "[$inst getName] $master_name"
  }
}

set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "left_plain [llength $left_plain]"
foreach entry $left_plain {
  puts $report "  $entry"
}
close $report
puts "scan swap: $swapped flops, [llength $left_plain] sequential cells without a scan twin"
global_connect

source $flow_dir/save.tcl
