# Setup repair after placement

# Repair setup at both corners
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
global_connect
estimate_parasitics -placement

# Report slack by corner
foreach corner $::env(CORNERS) {
  set worst [worst_slack -max -corner $corner]
  set total [total_negative_slack -max -corner $corner]
  puts [format "corner %s: worst setup slack %.1f ps, total negative slack %.1f ps" $corner $worst $total]
}
