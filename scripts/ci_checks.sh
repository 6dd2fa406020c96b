#!/usr/bin/env bash
# CI checks

set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# Judge a signoff verdict line
verdict() {
    local log=$1
    tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# Function: lock, design, bench, mutants and coverage on the RTL
step function bash -c "signoff run signoff/pbs.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function -j 8 | tee build/ci/function.log; exit \${PIPESTATUS[0]}"
step function_verdict verdict build/ci/function.log

# Function of the clip-count ECO on the patched copy
step clip_copy make eco-copy
step clip_function bash -c "signoff run signoff/pbs_clip_count.toml --only lock,design,bench --out build/signoff/ci_clip_count -j 8 | tee build/ci/clip_count.log; exit \${PIPESTATUS[0]}"
step clip_function_verdict verdict build/ci/clip_count.log

# Flow through global placement
step place make ci-place

# Constraints and taps on the placed database
step early bash -c "signoff run signoff/pbs.toml --early \$(make -s print-placed-odb) --out build/signoff/ci_early -j 8 | tee build/ci/early.log; exit \${PIPESTATUS[0]}"
step early_verdict verdict build/ci/early.log

# Four-state simulation, and the same run without a reset
step four_state make four-state
step four_state_bad make four-state-bad

# SLVT share, hold buffer area and utilization, and impossible limits
placed=$(make -s print-placed-odb)
step targets make check-targets CHECK_ODB="$placed"
step targets_bad make check-targets-bad CHECK_ODB="$placed"

# Floorplan and scan targets, and the same check on a damaged copy
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad

# Root-gate ECO on the placed block, and its check before and after
step root_gate make root-gate-placed

# Three-pass derivative: function on its copy, flow through global placement,
# constraints and taps, and the floorplan check with its damaged copy
step d3_copy make d3-copy
step d3_function bash -c "signoff run signoff/pbs_3pass.toml --only lock,design,bench --out build/signoff/ci_3pass -j 8 | tee build/ci/3pass.log; exit \${PIPESTATUS[0]}"
step d3_function_verdict verdict build/ci/3pass.log
step d3_synth make d3-synth
step d3_place make d3-ci-place
step d3_early bash -c "signoff run signoff/pbs_3pass.toml --early build/3pass/flow/results/asap7/pbs/base/3_3_place_gp.odb --out build/signoff/ci_3pass_early -j 8 | tee build/ci/3pass_early.log; exit \${PIPESTATUS[0]}"
step d3_early_verdict verdict build/ci/3pass_early.log
step d3_floorplan make d3-check-floorplan
step d3_floorplan_bad make d3-check-floorplan-bad

# Clear-on-read ECO: function on its copy of the derivative's copy
step rc_copy make rc-copy
step rc_function bash -c "signoff run signoff/pbs_3pass_read_clear.toml --only lock,design,bench --out build/signoff/ci_read_clear -j 8 | tee build/ci/read_clear.log; exit \${PIPESTATUS[0]}"
step rc_function_verdict verdict build/ci/read_clear.log

echo "ci took $(( SECONDS / 60 )) min"
summary "ci"
