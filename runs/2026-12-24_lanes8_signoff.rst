.. ===========================================================================
.. 2026-12-24_lanes8_signoff.rst
.. Eight-lane grade signed off within its outline
.. ===========================================================================

==================================================
Run record: eight-lane grade within its outline
==================================================

1 Runs
======

The die areas of the eight-lane grade are now goals of its locked limits,
at most 1,444,000 um2 for ``mlse_branch_lanes8`` and 7,593,000 um2 for
``mlse_top_lanes8`` (specification, section 10.4). Both levels of the grade
were built from synthesis to views in an empty build folder on this machine
at commit 458cbd9, with the default of four threads, and then judged with
the new goals, the partition first::

    make lanes8-mlse_top-final lanes8-mlse_branch-views lanes8-mlse_top-views
    signoff run signoff/mlse_branch_lanes8.toml -j 8 --record --out build/lanes8/signoff/mlse_branch
    signoff run signoff/mlse_top_lanes8.toml -j 8 --record --out build/lanes8/signoff/mlse_top
    make lanes8-own-checks
    make lanes8-clock-report

The first pass had built the same layouts with eight threads
(runs/2026-12-24_lanes8_first_pass.rst). Both runs recorded figures equal
to its rows, and runs/signoff.csv did not change.

2 Sign-off
==========

Both levels passed. The following table gives the verdicts, and the record
check is not applicable because both runs wrote their figures.

=================== ============= ======== ======== ==============================
Configuration       Verdict       Checks   Time     Not applicable
=================== ============= ======== ======== ==============================
mlse_branch_lanes8  SIGNOFF PASS  29       894 s    frozen, rebuilt, levels,
                                                    faults, record
mlse_top_lanes8     SIGNOFF PASS  30       1,479 s  frozen, rebuilt, faults,
                                                    record
=================== ============= ======== ======== ==============================

The goals check passed at both levels::

    PASS  goals        4 of 4 items passed, 0 s      (mlse_branch_lanes8)
    PASS  goals        5 of 5 items passed, 0 s      (mlse_top_lanes8)

The following table gives the die areas against the new goals.

=========== ========================= ================ ================ =========
Level       Die                       Die area         Goal             Share
=========== ========================= ================ ================ =========
mlse_branch 1,910.88 x 740.88 um      1,415,733 um2    1,444,000 um2    98.0%
mlse_top    3,861.60 x 1,927.80 um    7,444,392 um2    7,593,000 um2    98.0%
=========== ========================= ================ ================ =========

The main figures of both runs are given in the following table, at the slow
corner unless the row names another.

============================== ================== ==================
Figure                         mlse_branch_lanes8 mlse_top_lanes8
============================== ================== ==================
Setup slack                    +0.120 ns          +0.715 ns
Hold slack, fast corner        +0.125 ns          +0.118 ns
Power, workload                35.89 mW           168.92 mW
Static drop, every top strap   0.086% (1.03 mV)   0.111% (1.33 mV)
Register clock skew            0.147 ns           0.174 ns
Port skew                      0.084 ns           0.051 ns
Cell area                      451,650 um2        533,403 um2
Wire length                    1.430 m            2.636 m
DRC markers                    0                  0
============================== ================== ==================

3 Utilization
=============

The floorplan check measured the partition's utilization on the placed
DEF (``make lanes8-mlse_branch-check``) and on the routed DEF with the new
``make lanes8-mlse_branch-check-routed``, as the share of the core that
standard cells and memories take, fill left out. The following table gives
both grades against the specification's 52% with its tolerance of 1.5
points. The four-lane figures are from the same checks on the four-lane
build of this machine, whose layouts equal those of release 1.1.

=========== ============ ============ ============= ============
Grade       Core         Placed       Routed        Sign-off
=========== ============ ============ ============= ============
8 lanes     1,394,951    51.8%        53.1%         53.08%
            um2
4 lanes     1,329,507    51.8%        53.0%         -
            um2
=========== ============ ============ ============= ============

The sign-off column is the placement check's own figure of the routed
partition. The tree, hold buffers and repair took 1.3 points between
placement and the routed level, as at four lanes.

4 Clock trees
=============

The clock trees of the grade were measured with ``make lanes8-clock-report``
on the routed levels with the sign-off parasitics, one session a corner.
Arrivals are the mean of the early and late arrival of the rising edge, and
skew is the spread of the register arrivals, memories and partitions left
out. The following table gives the register trees at the slow corner.

=========== ======= ======= ======================== ====== =====================
Level       Clock   Sinks   Min / mean / max, ns     Skew   Four lanes, mean and
                                                     ns     skew, ns
=========== ======= ======= ======================== ====== =====================
mlse_branch clk     3,858   1.382 / 1.466 / 1.529    0.147  1.576, 0.137
mlse_top    clk     5,121   2.408 / 2.490 / 2.582    0.173  2.258, 0.208
mlse_top    fe_clk  151     1.080 / 1.093 / 1.119    0.039  -
mlse_top    hclk    430     1.210 / 1.231 / 1.251    0.041  -
=========== ======= ======= ======================== ====== =====================

The lead of a memory is the mean register arrival of its clock less the
arrival at its clock pin. The following table gives the leads at the slow
corner.

=========== ========================== ================ ===============
Level       Memories                   Lead, ns         Hold buffers
                                                        ahead of them
=========== ========================== ================ ===============
mlse_branch tap store, A and B on clk  0.512 to 0.605   129
mlse_top    six memories, A on clk     0.629 to 0.742   47
mlse_top    sample buffer, B on fe_clk 0.442 to 0.566   -
=========== ========================== ================ ===============

At the fast corner the partition's registers lie at 0.627 ns with 0.075 ns
of skew, the top's at 0.995 ns with 0.084 ns, and the memories lead by
0.220 to 0.261 ns (partition) and 0.219 to 0.266 ns (top, clk).

5 Own checks
============

``make lanes8-own-checks`` passed in 210 s on the same layouts, with every
check the target runs now, including the routed floorplan check, the
four-state check on the routed netlists and the schedule margins::

    xcheck: PASS build/lanes8/xcheck/routed.log: clk_cycles=3213 hclk_cycles=2346 reads=732 decisions=24 expected=24 unknown=0
    map holds at 8 lanes: 31 rows, 1 of them empty in this grade
    schedule margins, 12 runs at 8 lanes: PASS
    views compare: passed, 16 groups, 3 ports untimed in both, worst difference 0.0013 ns by group, ...
    views against flat: passed, 32 paths across the partitions, tolerance 0.010 ns, 0 faults
    clock slew: passed, 12 reports, 0 faults
    flat timing: passed, 4 sessions, 0 faults
    scan shift mlse_branch: passed, 8 chains listed, 8 measured, 0 faults
    scan shift mlse_top: passed, 48 chains listed, 48 measured, 0 faults

The partition's chains hold 482 or 483 flip-flops, the top's core chains
365 or 366, its fe_clk chain 151 and its hclk chain 430. The sky130 streams
were equal to the IHP streams in the 11 runs that give decisions. The cell
count gave the first pass's figures, 19,752 and 14,912 synthesized and
125,507 placed without fill.

6 Equivalence of the routed netlists
====================================

After the release build, the project's equivalence job was run on the
grade's routed netlists in the working build, whose GDS and netlists have
the same SHA-256 sums as those of release 1.2::

    make lanes8-mlse_branch-eq-final
    make lanes8-mlse_top-eq-final

Both proofs ended with the verdict equivalent and exit 0, the partition in
24 s and the top, with the partitions and memories as boxes, in 6 s. Both
hold ``scan_en`` at 0 and start from a reset. ``make signoff`` does not run
these two targets.

7 Not run
=========

``make lanes8-edge-ir`` was run after the change to the feed point script
(runs/2026-12-24_edge_fed_drop_trace.rst) and is reported there. The
kit's density rules were not run, as at four lanes, and the layouts carry
no metal fill.
