#!/usr/bin/env bash
# Sign-off of the three-pass derivative

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/level
final=build/root_gate/3pass/flow/results/asap7/pbs/base/6_final.odb
echo "signoff 3pass at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%Y-%m-%d %H:%M UTC')"
start=$SECONDS

# Rebuild the derivative from nothing, with the timing ECO on the routed database
step d3_clean make d3-clean
step d3_copy make d3-copy
step d3_synth make d3-synth
step d3_route make d3-route-stage
step d3_floorplan make d3-check-floorplan
step d3_floorplan_bad make d3-check-floorplan-bad
step d3_eco make d3-eco
step d3_eco_bad make d3-eco-bad
step d3_final make d3-final
step d3_root_gate make root-gate RG_BUILD=3pass
if [ ! -s "$final" ]; then
    echo "no final database of the derivative, so the checks below judge nothing"
fi

# Hand-off views, which the sign-off command compares with the committed ones
step d3_views make d3-views
step d3_views_bad make d3-views-bad

# The sign-off command in full
# Sign-off runs of the builds take turns, because each records its verdict in
# runs/signoff.csv.
step d3_signoff bash -c "flock build/level/record.lock signoff run signoff/pbs_3pass.toml --record --out build/signoff/pbs_3pass -j 7 | tee build/level/3pass_signoff.log; exit \${PIPESTATUS[0]}"

# Own checks of what the command does not measure, each with its bad case
own_checks d3

echo "signoff 3pass took $(( (SECONDS - start) / 60 )) min"
summary "signoff 3pass"
