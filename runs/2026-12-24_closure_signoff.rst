.. ===========================================================================
.. 2026-12-24_closure_signoff.rst
.. Whole sign-off of both rebuilt levels after the review
.. ===========================================================================

=============================================
Run record: sign-off after the review changes
=============================================

1 Runs
======

The review of the signed-off levels changed the RTL (runs/2026-12-24_rtl_review.rst),
the clock tree stage of the top (runs/2026-12-24_clock_trees.rst) and the
top's shift-mode constraints (runs/2026-12-24_exceptions.rst). Both levels
were rebuilt from synthesis to GDS with the flow of commit 98cc1ed, in a
build folder of their own, and the sign-off command was run whole on each,
with ``--record``: the partition at 98cc1ed, the top at e50cb03, which
changed only the testbench. The project's own checks followed on the same
layouts, with the final shift constraints of commit dd884dd. Both levels gave
SIGNOFF PASS::

    SIGNOFF PASS mlse_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, rebuilt, faults, record

2 Figures before and after
==========================

The following table compares the main figures with those of the clean run
at b7a6ad9 (runs/2026-12-24_clean_signoff.rst). runs/signoff.csv holds the
new ones.

=============================== ================ ================
Figure                          b7a6ad9          98cc1ed
=============================== ================ ================
Partition setup slack           +0.424 ns        +0.217 ns
Partition hold slack (fast)     +0.114 ns        +0.116 ns
Partition synthesized cells     17,614           17,524
Partition die area              1,352,590 um2    1,349,814 um2
Partition power                 19.26 mW         19.38 mW
Partition static drop, worst    0.16%            0.10%
Top setup slack                 +0.752 ns        +0.993 ns
Top hold slack (fast)           +0.108 ns        +0.110 ns
Top synthesized cells           13,177           13,167
Top die area                    7,113,960 um2    7,099,531 um2
Top power                       93.08 mW         93.61 mW
Top static drop, worst          0.38%            0.38%
Excepted endpoints, top         11,528           11,528
Flat setup, clk / fe_clk / hclk +0.424 / +3.650  +0.217 / +3.554
                                / +1.049 ns      / +1.183 ns
Flat hold (fast)                +0.106 ns        +0.110 ns
=============================== ================ ================

The partition lost 0.21 ns of setup slack with the new RTL's netlist,
whose tree and placement differ from the old one's. Its worst path still
meets the clock, and flat timing across the hierarchy gives the same
figure. The top gained 0.24 ns.

3 Own checks
============

The following table gives the project's own checks on the same layouts.

=============================== ==============================================
Check                           Result
=============================== ==============================================
Flat timing                     passed, slow and fast, func and shift
Scan shift, routed netlists     8 and 48 chains, every length as listed
Four-state check                no unknown output, RTL and netlist
Floorplan targets               0 faults at both levels
Memory and clock-cell map       every instance matched on both kits
sky130 decision stream          equal to IHP in all 11 runs with decisions
Clock report                    written for both levels at slow and fast
Exception table                 874 (func) and 10,650 (shift) endpoints
Edge-fed drop (make edge-ir)    partition 0.11%, top 0.57%, within 1.5%
=============================== ==============================================

The first flat timing run failed in shift mode on the constraints that
carried a ``-to`` of the partitions' reset inputs, which the exceptions
record describes. It passed once the reset exceptions were left open at
their endpoints.

4 Not checked here
==================

The partition's whole run took the testbench before the reset_fe addition
of commit e50cb03, so its mutant figures (29 of 30, 14 of 20) are those of
the older testbench. The clean run of the release takes the final one.
