source [file dirname [file normalize [info script]]]/../load.tcl
source $flow_dir/timing.tcl

# PORT BUFFERS
# A port that drives logic or is driven by a flop gets a buffer of its own.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
estimate_parasitics -placement
build_clock_tree
odb::dbBoolProperty_create $block clock_tree_built 1

# CONSTRAINTS AFTER THE TREE
# The port delays move from the ideal clock to the mean register arrival,
# so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach mode $hold_modes {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set report [open $::env(REPORT_DIR)/cts.rpt w]
mode_summaries $report cts
close $report
report_clock_latency -corner slow >> $::env(REPORT_DIR)/cts.rpt
report_clock_latency -corner fast >> $::env(REPORT_DIR)/cts.rpt
report_clock_skew -corner slow >> $::env(REPORT_DIR)/cts.rpt
report_clock_skew -hold -corner fast >> $::env(REPORT_DIR)/cts.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/cts.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -sort_by_slack >> $::env(REPORT_DIR)/cts.rpt

# GATED BRANCHES
# Each clock gate is listed with the buffers and registers that its output
# drives, and the registers behind those buffers.
proc clock_loads {net} {
  set buffers 0
  set registers 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        incr registers
      }
    }
  }
  return [list $buffers $registers]
}

set report [open $::env(REPORT_DIR)/clock_gates.rpt w]
puts $report [format "%-44s %-24s %8s %10s" gate cell buffers registers]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [clock_loads [[$inst findITerm GCLK] getNet]] buffers registers
    puts $report [format "%-44s %-24s %8d %10d" [$inst getName] [[$inst getMaster] getName] $buffers $registers]
  }
}
close $report

source $flow_dir/save.tcl
