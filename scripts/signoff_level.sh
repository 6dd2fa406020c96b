#!/usr/bin/env bash
# Full sign-off of the level

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/level
final=build/root_gate/pbs/flow/results/asap7/pbs/base/6_final.odb
echo "signoff level at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%Y-%m-%d %H:%M UTC')"
start=$SECONDS

# The three-pass derivative builds beside the base, on seven of the cores,
# and its clear-on-read ECO build after it
{
    bash scripts/signoff_3pass.sh > build/level/3pass.log 2>&1
    derivative_status=$?
    bash scripts/signoff_read_clear.sh > build/level/read_clear.log 2>&1
    read_clear_status=$?
    [ "$derivative_status" -eq 0 ] && [ "$read_clear_status" -eq 0 ]
} &
derivative=$!

# Rebuild the layout from nothing, with the timing ECO on the routed database
step clean make flow-clean
step route make flow-route-stage
step eco make flow-eco
step eco_bad make flow-eco-bad
step eco_choose_bad make eco-judge-rounds-bad
step final make flow-final

# Release 1.2's clip-count ECO starts from the flow's result, and the
# root-gate ECO then mends each of the two
step clip_count make eco-clip-count
step root_gate make root-gate RG_BUILD=pbs
step clip_root_gate make root-gate RG_BUILD=clip_count
if [ ! -s "$final" ]; then
    echo "no final database, so the checks below judge nothing"
fi

# Hand-off views, which the sign-off command compares with the committed ones
step views make views
step views_check make views-check
step views_bad make views-check-bad

# The sign-off command in full
# Sign-off runs of the builds take turns, because each records its verdict in
# runs/signoff.csv.
step signoff bash -c "flock build/level/record.lock signoff run signoff/pbs.toml --record --out build/signoff/pbs -j 8 | tee build/level/signoff.log; exit \${PIPESTATUS[0]}"

# Own checks of what the command does not measure, each with its bad case
spef=$PWD/build/signoff/pbs/parasitics
step clock make clock-report CLOCK_ODB="$PWD/$final" CLOCK_SPEF_DIR="$spef"
step clock_bad make clock-report-bad CLOCK_ODB="$PWD/$final" CLOCK_SPEF_DIR="$spef"
step skew_table make skew-table
step skew_table_bad make skew-table-bad
step scan make scan-sim-final
step scan_bad make scan-sim-final-bad
step four_state make four-state
step four_state_bad make four-state-bad
step targets make check-targets CHECK_ODB="$final"
step targets_bad make check-targets-bad CHECK_ODB="$final"
step idle_power make idle-power
step idle_power_bad make idle-power-bad

# Release 1.2: the clip-count ECO on the routed block above
clip_results=build/root_gate/clip_count/flow/results/asap7/pbs/base
clip=$clip_results/6_final.odb
clip_spef=$PWD/build/signoff/pbs_clip_count/parasitics
step clip_views make eco-views
step clip_views_bad make views-check-bad VIEWS_ODB="$clip" VIEWS_OUT=build/clip_count/views
step clip_signoff bash -c "flock build/level/record.lock signoff run signoff/pbs_clip_count.toml --record --out build/signoff/pbs_clip_count -j 8 | tee build/level/clip_signoff.log; exit \${PIPESTATUS[0]}"
step clip_clock make clock-report CLOCK_ODB="$PWD/$clip" CLOCK_SPEF_DIR="$clip_spef" CLOCK_WORK="$PWD/build/checks/clip_clock"
step clip_clock_bad make clock-report-bad CLOCK_ODB="$PWD/$clip" CLOCK_SPEF_DIR="$clip_spef" CLOCK_WORK="$PWD/build/checks/clip_clock"
step clip_skew_table make skew-table SKEW_TABLE_CLOCK=build/checks/clip_clock SKEW_TABLE_OUT=doc/skew_schedule_1_2.rst \
    SKEW_TABLE_TITLE="Skew schedule of release 1.2"
step clip_skew_table_bad make skew-table-bad SKEW_TABLE_CLOCK=build/checks/clip_clock
step clip_scan make scan-sim-final FINAL_RESULTS="$PWD/$clip_results" \
    FINAL_SIM_WORK="$PWD/build/checks/clip_scan_final"
step clip_scan_bad make scan-sim-final-bad FINAL_RESULTS="$PWD/$clip_results" \
    FINAL_SIM_WORK="$PWD/build/checks/clip_scan_final"
step clip_four_state env FOUR_STATE_SOURCE=build/clip_count/src bash scripts/four_state_sim.sh clip_count
step clip_targets make check-targets CHECK_ODB="$clip" CHECKS_WORK=build/checks/clip_targets
step clip_targets_bad make check-targets-bad CHECK_ODB="$clip" CHECKS_WORK=build/checks/clip_targets
step clip_idle_power env POWER_SOURCE=build/clip_count/src make idle-power IDLE_POWER_ODB="$clip" POWER_WORK=build/power_clip_count
step clip_idle_power_bad env POWER_SOURCE=build/clip_count/src make idle-power-bad IDLE_POWER_ODB="$clip" POWER_WORK=build/power_clip_count

# The derivative's and the ECO build's own steps, counted as one
echo "waiting for the three-pass derivative (build/level/3pass.log, build/level/read_clear.log)"
wait $derivative
derivative_status=$?
grep -E '^==== |^failed steps|^signoff 3pass' build/level/3pass.log
grep -E '^==== |^failed steps|^signoff read_clear' build/level/read_clear.log
step d3_level test "$derivative_status" -eq 0

echo "signoff level took $(( (SECONDS - start) / 60 )) min"
summary "signoff level"
