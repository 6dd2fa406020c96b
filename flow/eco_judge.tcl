# Setup at the slow corner of a routed result, for the choice between rounds
# The figure is written as "worst_ps failing_endpoints" to ECO_JUDGE.

eco_load $::env(ECO_INPUT) SS func $::env(ECO_SPEF)
lassign [eco_report_slack setup "func SS routed"] worst failing
eco_report_slack hold "func SS routed"
set channel [open $::env(ECO_JUDGE) w]
puts $channel [format "%.2f %d" $worst $failing]
close $channel
