#!/usr/bin/env bash
# ============================================================================
# flow.sh
# Partition flow, equivalence and floorplan checks for CI
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

source .ci/lib.sh

# Synthesis and placement. The stitching stage stops on an unconstrained
# endpoint, a constraint that matches nothing, a misplaced macro or an
# unconnected supply pin.
status=0
step "partition layout" make mlse_branch-place || status=1

if [ $status -eq 0 ]; then
    step "partition equivalence" make mlse_branch-eq || status=1
    step "placed partition equivalence" make mlse_branch-eq-place || status=1
    step "partition floorplan" make mlse_branch-check || status=1
fi

# Clock tree to GDS, and the views that the top reads. Global routing
# stops on an overflow, the final stage on router markers or antenna
# violations left behind.
if [ $status -eq 0 ]; then
    step "partition route and stream" make mlse_branch-final || status=1
    step "partition views" make mlse_branch-views || status=1
fi
step "floorplan checker cases" make check-floorplan-cases || status=1

echo "flow: $passed passed, $failed failed"
exit $status
