# TIMING SUMMARY
# Writes one line of setup and hold figures a corner, and the clock latency
# at the registers, to the report that is open on channel.
proc timing_summary {channel label} {
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    puts $channel [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
