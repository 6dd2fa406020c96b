#!/usr/bin/env bash
# Sign-off of the clear-on-read ECO build

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/level
final=build/read_clear/flow/results/asap7/pbs/base/6_final.odb
echo "signoff read_clear at commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%Y-%m-%d %H:%M UTC')"
start=$SECONDS

# Make the change in metal on the derivative's routed block
step rc_copy make rc-copy
step rc_eco make rc-eco
step rc_root_gate_check make rc-root-gate-check
if [ ! -s "$final" ]; then
    echo "no final database of the ECO build, so the checks below judge nothing"
fi

# Hand-off views, which the sign-off command compares with the committed ones
step rc_views make rc-views
step rc_views_bad make rc-views-bad

# The sign-off command in full, in turn with the other builds
step rc_signoff bash -c "flock build/level/record.lock signoff run signoff/pbs_3pass_read_clear.toml --record --out build/signoff/pbs_3pass_read_clear -j 7 | tee build/level/read_clear_signoff.log; exit \${PIPESTATUS[0]}"

# The derivative's own checks on the ECO build, each with its bad case, and
# the ECO's clock coupling check (run by rc-eco) with its bad case
own_checks rc
step rc_coupling make rc-coupling
step rc_coupling_bad make rc-coupling-bad

echo "signoff read_clear took $(( (SECONDS - start) / 60 )) min"
summary "signoff read_clear"
