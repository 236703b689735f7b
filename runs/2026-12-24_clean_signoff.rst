.. ===========================================================================
.. 2026-12-24_clean_signoff.rst
.. make signoff from a clean checkout
.. ===========================================================================

==========================================
Run record: sign-off from a clean checkout
==========================================

1 Runs
======

``make signoff`` rebuilds both levels from synthesis to GDS, runs the
sign-off command on the partition and then on the top, and then the
project's own checks. It was run twice in a fresh clone with an empty build
folder.

2 First run
===========

The first run, at commit 5429e1c, gave SIGNOFF PASS for the partition and
SIGNOFF FAIL for the top. The report gave these lines::

    fail synchroniser/u_sample_buffer.written_gray: ... stage 1 of 2 (u_sample_buffer.u_write_pointer_sync.stage[0][3]) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[35], u_sample_buffer.u_write_pointer_sync.stage[1][3]
    fail setup_slack_ns: 0.53978, recorded as 0.75191 (within 0.146)

Two faults of the flow lay behind them. The Makefile looked up the
partition's Liberty view when make started, so on an empty build folder the
top was synthesized against a stub and came out 24 cells smaller with
0.21 ns less setup slack than the top that had been signed off. The scan
stitcher's guard against a chain ending on a synchronizer's first stage
compared the database's escaped names with a plain pattern, so it never
fired, and the stub-based top happened to end chain 35 on one. The top's
synthesis now depends on the partition's views, and the guard matches the
names without their escapes. Rebuilt with both fixes, the working build
gave byte-identical DEF and netlists at both levels, since none of its
chains ended on a synchronizer.

3 Second run
============

The second run, at commit b7a6ad9, passed. It took 28 min 31 s. The clean
build's final DEF of each level and the top's netlist have the same SHA-256
as the build that was signed off in the working tree. The following table
gives its verdicts.

=============================== ==============================================
Check                           Result
=============================== ==============================================
Sign-off, mlse_branch           SIGNOFF PASS, 29 checks, record within 2%
Sign-off, mlse_top              SIGNOFF PASS, 31 checks, record within 2%
Flat timing                     passed, slow and fast, func and shift
Scan shift, routed netlists     8 and 48 chains, every length as listed
Four-state check                no unknown output, RTL and netlist
Floorplan targets               0 faults at both levels
Memory and clock-cell map       every instance matched on both kits
sky130 decision stream          equal to IHP in all 11 runs with decisions
=============================== ==============================================

The main figures of the run are those of runs/signoff.csv: setup slack
+0.424 ns (partition) and +0.752 ns (top), hold slack +0.114 ns and
+0.108 ns, and a symbol period of 144 cycles at 4 lanes.
