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
