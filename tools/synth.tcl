set design $::env(DESIGN)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# Every flop must have an SDFH or SDFL twin for the scan swap after the floorplan,
# and scan flops and latches are left to the back end.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}

# RULES
# Registers keep their RTL names, polarity and count, so that the sign-off RTL check
# can pair them one to one. This costs some area over the free policy.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# DESIGN
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
set defines {}
if {[info exists ::env(DEFINES)]} {
  foreach define $::env(DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $design {*}$defines {*}$::env(RTL_FILES)
link_design

# CLOCK GATES
# The instantiated gates stay, also those that the constants hold open.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -stages $::env(STAGES_DIR)
write_netlist -flat -paths $::env(NETLIST)

# REPORTS
report_results > $report_dir/results.txt
report_cell_usage > $report_dir/cells.txt
report_checks -path_count 5 > $report_dir/paths.txt
report_estimate > $report_dir/estimate.txt

# CELLS BY UNIT
# Counted from the flat netlist, whose cell names begin with the path of their unit.
set units [dict create]
set thresholds [dict create L 0 SL 0 R 0]
set threshold_names {L lvt SL slvt R rvt}
set flops 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_\w+|\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
    continue
  }
  if {$cell in {module wire input output assign}} {
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $design}]
  dict incr units $unit
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> threshold]} {
    dict incr thresholds $threshold
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    incr flops
  }
}
close $netlist
set summary [open $report_dir/units.txt w]
set total 0
foreach unit [lsort [dict keys $units]] {
  puts $summary [format "%-24s %8d" $unit [dict get $units $unit]]
  incr total [dict get $units $unit]
}
puts $summary [format "%-24s %8d" total $total]
puts $summary [format "%-24s %8d" flops $flops]
dict for {threshold count} $thresholds {
  puts $summary [format "%-24s %8.1f" [dict get $threshold_names $threshold]_percent [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-24s %8.1f" setup_slack_ps [worst_slack -max]]
close $summary
