# Steps of a check script

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "==== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name FAILED in $((SECONDS - start)) s"
    fi
}

# Print the tally and return its verdict
summary() {
    echo
    if [ "$failed" -ne 0 ]; then
        echo "failed steps: ${failures[*]}"
    fi
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Run the own checks of a derived build, each with its bad case
# The argument is the build's target prefix (d3, rc), which also names the
# steps.
own_checks() {
    local prefix=$1
    step ${prefix}_clock make ${prefix}-clock-report
    step ${prefix}_clock_bad make ${prefix}-clock-report-bad
    step ${prefix}_skew_table make ${prefix}-skew-table
    step ${prefix}_skew_table_bad make ${prefix}-skew-table-bad
    step ${prefix}_scan make ${prefix}-scan-sim
    step ${prefix}_scan_bad make ${prefix}-scan-sim-bad
    step ${prefix}_four_state make ${prefix}-four-state
    step ${prefix}_four_state_bad make ${prefix}-four-state-bad
    step ${prefix}_targets make ${prefix}-targets
    step ${prefix}_targets_bad make ${prefix}-targets-bad
    step ${prefix}_idle_power make ${prefix}-idle-power
    step ${prefix}_idle_power_bad make ${prefix}-idle-power-bad
}
