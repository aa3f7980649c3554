# Steps of a check script, sourced by scripts/ci.sh and scripts/signoff.sh

passed=0
failed=0
failures=()

# Run one step, count it and keep going
step() {
    local name=$1
    shift
    echo "== $STEP_PREFIX: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "== $STEP_PREFIX: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $STEP_PREFIX: $name FAILED in $((SECONDS - start)) s"
    fi
}

# List the failed steps and end with the count
finish() {
    for name in "${failures[@]}"; do echo "$STEP_PREFIX: failed: $name"; done
    echo "$STEP_PREFIX: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
