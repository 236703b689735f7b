# ============================================================================
# lib.sh
# Step counting for the CI scripts
# ============================================================================

passed=0
failed=0

# A failed step returns 1, so that a caller can stop or carry on
step() {
    local name=$1
    shift
    echo "== $name"
    local start=$SECONDS
    if "$@"; then
        echo "   $name passed in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "   $name FAILED after $((SECONDS - start)) s"
        failed=$((failed + 1))
        return 1
    fi
}

# Two steps side by side, each a command line run by bash. Each one's output
# is printed when both have ended, and each is counted as step() counts it.
step_pair() {
    local names=("$1" "$3")
    local commands=("$2" "$4")
    local logs=() pids=() statuses=()
    local start=$SECONDS
    local k
    for k in 0 1; do
        logs[k]=$(mktemp)
        bash -c "${commands[k]}" >"${logs[k]}" 2>&1 &
        pids[k]=$!
    done
    for k in 0 1; do
        statuses[k]=0
        wait "${pids[k]}" || statuses[k]=$?
    done
    local result=0
    for k in 0 1; do
        echo "== ${names[k]} (side by side)"
        cat "${logs[k]}"
        rm -f "${logs[k]}"
        if [ "${statuses[k]}" -eq 0 ]; then
            echo "   ${names[k]} passed in $((SECONDS - start)) s"
            passed=$((passed + 1))
        else
            echo "   ${names[k]} FAILED after $((SECONDS - start)) s"
            failed=$((failed + 1))
            result=1
        fi
    done
    return $result
}
