# MODES
# Reading another mode's constraints replaces the clock, the case analysis
# and the port delays of the last one.
proc read_mode {mode} {
  read_sdc [string map [list .func.sdc .$mode.sdc] $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]
}

# TIMING SUMMARY
# Writes one line of setup and hold figures a corner to the report that is
# open on channel.
proc timing_summary {channel label} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $channel [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Summaries of every mode, ending in function mode.
proc mode_summaries {channel label} {
  global hold_modes
  foreach mode $hold_modes {
    read_mode $mode
    timing_summary $channel "$label $mode"
  }
}
