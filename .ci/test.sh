#!/usr/bin/env bash
# ============================================================================
# test.sh
# Checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

check() {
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
    fi
}

# Reference model
check "model self-test" python3 -m model.mlse_model

# Lock, design and bench, mutants at the top
check "top lock, design, bench, mutants" \
    signoff run signoff/mlse_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
check "partition lock, design, bench" \
    signoff run signoff/mlse_branch.toml --only lock,design,bench -j 8 --out build/signoff/ci_branch

# Partition flow through global placement, equivalence, floorplan
check "partition flow" bash .ci/flow.sh

# Constraints of every level before routing
check "partition early" \
    signoff run signoff/mlse_branch.toml --early build/mlse_branch/6_place.def -j 8 --out build/signoff/ci_branch_early
check "top synthesis" make mlse_top-synth
check "top early" \
    signoff run signoff/mlse_top.toml --early build/mlse_top/synth/netlist.v -j 8 --out build/signoff/ci_top_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
