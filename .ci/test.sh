#!/usr/bin/env bash
# ============================================================================
# test.sh
# Checks of every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

source .ci/lib.sh

# Reference model
step "model self-test" python3 -m model.mlse_model

# Lock, design, bench, coverage and mutants of both levels, the top and the
# partition side by side at 7 jobs each
step_pair "top lock, design, bench, coverage, mutants" \
    "signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_top" \
    "partition lock, design, bench, coverage, mutants" \
    "signoff run signoff/mlse_branch.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_branch"

# Eight-lane grade
step_pair "eight-lane top lock, design, bench, mutants" \
    "signoff run signoff/mlse_top_lanes8.toml --only lock,design,bench,mutants -j 7 --out build/signoff/ci_top_lanes8" \
    "eight-lane partition design, bench, mutants" \
    "signoff run signoff/mlse_branch_lanes8.toml --only design,bench,mutants -j 7 --out build/signoff/ci_branch_lanes8"
step "eight-lane schedule margins" make lanes8-margins
step "eight-lane schedule assertions" make lanes8-margins-faults

# The project's own checks, each on inputs that must fail it
step "flat timing and scan checker cases" make checks-cases
step "four-state checker case" make xcheck-fixture
step "schedule margin checker cases" make margins-cases
step "stream comparison cases" make check-stream-cases
step "view and cell count cases" make report-cases

# Partition flow through global placement, equivalence, floorplan
step "partition flow" bash .ci/flow.sh

# Constraints of every level before routing
step "partition early" \
    signoff run signoff/mlse_branch.toml --early build/mlse_branch/6_place.def -j 8 --out build/signoff/ci_branch_early
step "top synthesis" make mlse_top-synth
step "top early" \
    signoff run signoff/mlse_top.toml --early build/mlse_top/synth/netlist.v -j 8 --out build/signoff/ci_top_early

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
