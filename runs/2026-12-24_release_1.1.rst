.. ===========================================================================
.. 2026-12-24_release_1.1.rst
.. Clean build, hand-off and release runs of 1.1
.. ===========================================================================

=============================
Run record: release 1.1
=============================

1 Release commit
================

Release 1.1 is commit 766bc27. ``make signoff`` and then ``make handoff``
were run in a fresh clone of that commit, with the build folder an empty
folder under /var/cache, and both passed. ``signoff run --release`` then
passed at both levels on the layouts of that build. The layouts are byte
for byte those on which the figures of runs/signoff.csv were recorded with
``signoff run --record`` before the release: the final DEF, database and
GDS of both levels have the same SHA-256 sums in both builds.

2 First clean build
===================

The first clean build, of commit 40408b7, gave SIGNOFF PASS at both levels,
but the project's own checks then failed in ``make signoff``::

    FAIL build/mlse_top/views/mlse_top_slow.spef: ... cannot be read (No such file or directory)
    views parasitics: FAILED, 6 files, tolerance 1e-04 of each net, 3 faults
    make[1]: *** No rule to make target 'build/mlse_top/views/mlse_top_slow.spef',
    needed by 'build/checks/views/top/slow.top.rpt'.

The per-corner parasitics of the top's views are written by the top's views
stamp, which ``make signoff`` did not ask for; the working build had them
from an earlier ``make views``. Commit d490947 makes each view parasitics
file depend on its level's views stamp, and ``views-spef`` on the files.
``make -k own-checks`` with that change then passed in the same build, and
the release was built again from a fresh clone of 766bc27, which adds the
change to the release notes.

3 Clean build of the release
============================

The following table gives the runs of the clean build of 766bc27.

=========================== ============ =======================================================
Run                         Time         Result
=========================== ============ =======================================================
``make signoff``            29 min 25 s  exit 0
Sign-off, mlse_branch                    SIGNOFF PASS, 30 checks passed, record within 2%
Sign-off, mlse_top                       SIGNOFF PASS, 31 checks passed, record within 2%
Four-state, RTL and netlist              passed, 0 unknown control outputs
Floorplan, both levels                   passed, 0 faults
Memory and clock-cell map                30 rows, 213 IHP and 216 sky130 instances matched
sky130 streams                           equal in the 11 runs that give decisions
Cell count                               passed, figures as in section 4
View parasitics                          passed, 6 files, within 1e-4 of each net
View against the partition               passed, 17 port groups, worst 0.0013 ns
Top through the views                    passed, 32 path groups across the partitions
against flat timing                      within 0.010 ns
Clock slew                               passed, 12 reports, worst 0.224 ns against 0.25 ns
Flat timing                              passed, 4 sessions, 0 faults
Scan shift                               8 and 48 chains shifted, every length as listed
``make handoff``            4 s          exit 0, 25 files, MANIFEST.rst and SHA256SUMS
``make edge-ir``                         see section 4
=========================== ============ =======================================================

The GDS and netlists handed over have these SHA-256 sums::

    8fe9f258b2e1b9c241e49cfc6ea8fe9d2169112072cbc348a5d2bceacda45129  mlse_branch/mlse_branch.gds
    b1d3ad1c5322a82587d06ab5952c8f59889948f25df6e0f245ff396ade42d599  mlse_branch/mlse_branch.v
    21500d5c9071b05ffa6feeb6bd73cb2c8f0eb89f845cf152d5558df541941718  mlse_top/mlse_top.gds
    e9014a1c8ae0254d38f32a87209c2127e7708fd5d94e50f2f1a87560367a88b1  mlse_top/mlse_top.v

4 Figures before and after
==========================

The following table gives the main figures of release 1.0
(runs/2026-12-24_release_1.0.rst and the reports named there) against
those of this build. Timing is at the slow corner on sign-off's extraction
unless the row names another corner.

=================================== ================ ================ ================ ================
Figure                              mlse_branch 1.0  mlse_branch 1.1  mlse_top 1.0     mlse_top 1.1
=================================== ================ ================ ================ ================
Setup slack                         +0.217 ns        +0.323 ns        +0.993 ns        +0.985 ns
Hold slack, fast                    +0.116 ns        +0.116 ns        +0.110 ns        +0.105 ns
Flat setup, clk / fe_clk / hclk     -                -                +0.217 / +3.554  +0.323 / +3.267
                                                                      / +1.183 ns      / +1.246 ns
Flat hold, fast                     -                -                +0.110 ns        +0.105 ns
Power, workload                     19.38 mW         19.16 mW         93.61 mW         92.77 mW
Static drop, every top strap        0.10%            0.09%            0.38%            0.10%
Static drop, edge-fed               0.11%            0.09%            0.57%            0.52%
Clock mean arrival, skew (clk)      1.37, 0.109 ns   1.576, 0.137 ns  2.09, 0.185 ns   2.258, 0.208 ns
Worst slew at a clock-path pin      0.257 ns         0.169 ns         0.355 ns         0.224 ns
Cell area                           418,464 um2      415,356 um2      485,775 um2      485,339 um2
Wire length                         1.339 m          1.333 m          2.309 m          2.258 m
Synthesized cells                   17,524           17,524           13,167           13,180
Excepted endpoints                  0                0                11,528           11,532
Exception table against sign-off,    0 against 0      0 against 0      874 against 878  880 against 880
functional endpoints
Mutants, all and control            29 of 30,        29 of 30,        26 of 30,        26 of 30,
                                    16 of 20         16 of 20         18 of 20         18 of 20
Coverage, lines and branches        100%, 100%       100%, 100%       100%, 100%       100%, 100%
=================================== ================ ================ ================ ================

The setup slack of the partition rose with the rebuilt tree, and the top's
clocks arrive later by the repeaters on the memory branches and the port
buffer of ``clk``, which the port budgets follow. The top's static drop fed
over every strap fell from 0.38% to 0.10%. In 1.0 its worst point, 4.6 mV on
``VSS``, lay at the large first buffers of the memory clock branches near
(1884, 1137) um in the central band; the rebuilt tree drives those branches
with smaller buffers and repeaters, and its worst point now shows 1.2 mV.
That this alone moved the drop is read from the two reports' worst points
and was not measured apart. The worst clock-path slew of release 1.0 was measured on its
layouts by the clock slew check when it was written
(runs/2026-12-24_clock_slew.rst). The excepted endpoints
rose by four, 880 in the functional mode and 10,652 in shift against 878 and
10,650, for antenna diodes on the reset wires of the rebuilt layout. The
exception table now counts the bypass mux pin that case analysis stops and
those diodes, and it gives sign-off's totals in both modes
(runs/2026-12-24_exception_count.rst; ``make exceptions`` on the final
layouts).

``make edge-ir`` in this build gave 0.094% in the partition (``u_branch2``)
and 0.52% at the top (6.25 mV on ``VSS``). The same target run on the same
layouts in the working build before the release had given 0.51% at the top
(6.16 mV), which the README, the integration notes and the pending row of
the release commit still give; the record commit corrects them to this
build's figure. The two runs' inputs were not compared, so the cause of the
difference is not known.

The cell counts of this build (``make cell-count``) are given in the
following table.

=============================== =========== =========== ===========
Figure                          Partition   Top, own    Total
=============================== =========== =========== ===========
Estimate                        17,000      16,000      84,000
Synthesized                     17,524      13,180      83,276
Placed, no fill or diodes       22,338      21,347      110,699
of which clock tree             683         1,159       3,891
of which hold buffers           500         1,423       3,423
of which repair buffers         3,402       4,786       18,394
of which port buffers           175         185         885
of which tie cells              768         1,200       4,272
=============================== =========== =========== ===========

5 Release runs
==============

``signoff run --release`` was then run at each level on the layouts of the
clean build, the partition first, each into a folder of its own::

    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top

Both levels passed::

    SIGNOFF PASS mlse_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 4 min 7 s and the top's 7 min 14 s. The main
testbench alone caught 29 of 30 and 16 of 20 mutants in the partition and
26 of 30 and 18 of 20 at the top, with 100% of lines and branches covered,
and the slacks equal those of the whole runs (+0.323 and +0.116 ns in the
partition, +0.985 and +0.105 ns at the top). A release of over 10,000 cells
leaves out the kit's extra DRC rules, as both runs note; the whole runs of
``make signoff`` ran them and found no marker. The figures moved against
1.0, and runs/signoff.csv holds those of a ``--record`` run on the same
layouts before the release, which the record check of both whole runs found
within 2%. Nothing was left open by the release runs.

6 Continuous integration
========================

``env HOME= bash .ci/run`` in a fresh clone of 40408b7 passed all 11 steps
in 530 s, and in a fresh clone of 766bc27 in 532 s.

7 Open at the release
=====================

The pending list of the sign-off configuration keeps its two rows, which the
README and the integration notes give: the supply feed points of the chip
(``ir-sources``, now with 0.09% and 0.52% edge-fed) and the frame mark's
agreement with the deinterleaver (``frame-mark``). The following points
were found and are not closed.

* The partition's mutant 14 (test enable inverted at
  ``u_tap_hold.g_group[2].u_gate``) still survives in sign-off's mutant
  check, which simulates without the design's assertions. The tap hold's
  holding assertion fires on it in simulation, and at the specified symbol
  spacing it has a margin of 0 cycles at the symbol boundary
  (runs/2026-12-24_tap_hold_margin.rst).
* Ten surviving mutants are argued equivalent to the design from the RTL and
  not proved (runs/2026-12-24_mutants.rst).
* Sign-off's equivalence of the partition rests on 20,000 random cycles for
  311 of 12,023 compare points (the scaled taps ``u_lms.l1_scaled``). The
  project's own equivalence job proves every netlist of both levels in full.
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
  constraints and was not timed.
* The flow repairs timing on the router's own extraction, whose cut
  resistance is a tenth of the kit's; the sign-off extraction is heavier.
  The levels closed with margin, but the flow's slack is not the sign-off
  slack.
* The partition's register skew rose from 0.109 ns in 1.0 to 0.137 ns with
  the rebuilt tree, against sign-off's limit, which it meets.
* ``make views-top`` compares the paths across the partitions only. Its
  whole-clock rows differ between the two sessions: by +0.663 ns for
  ``clk``, whose worst path in flat timing lies inside a partition, and by
  -0.074 ns for ``fe_clk``, whose cause was not traced.
* The sign-off DRC runs leave out the kit's density rules (``density was not
  checked``), and the layouts carry no metal fill. Chip integration fills
  and checks density on the chip.
