.. ===========================================================================
.. 2026-12-25_release_1.5.rst
.. Clean build, hand-off and release runs of 1.5
.. ===========================================================================

=============================
Run record: release 1.5
=============================

1 Release commit
================

Release 1.5 is commit 4b731c8. It holds both speed grades with buffers at
the pins of the inputs that reach resets, scan enable or far loads, a first
buffer at every clock port, the memories' clock branches at their aimed
lead, no reset net named by the layout tool's crosstalk estimate, and the
spare flip-flops on their domain's reset tree and on the scan chains (Run
record: port buffers, first clock buffers and spare flip-flops). The
outlines, pins and pin order are those of release 1.3. The commit was
cloned into an empty folder, and its build folder was made a link to an
empty folder under /var/cache. The following commands were then run in that
clone, one after the other, on a machine of 15 cores::

    make signoff
    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top
    signoff run signoff/mlse_branch_lanes8.toml --release --out build/signoff/release_mlse_branch_lanes8
    signoff run signoff/mlse_top_lanes8.toml --release --out build/signoff/release_mlse_top_lanes8
    make handoff

``make signoff`` exited 0 and printed::

    signoff: grade lanes4 passed
    signoff: grade lanes8 passed

Every run of the sign-off command in it gave SIGNOFF PASS, and every own
check of both grades passed. The four release runs gave SIGNOFF PASS, and
``make handoff`` exited 0 with two sets of 32 files, both SHA256SUMS checked
again, the manifests naming 4b731c8 with a clean tree. A fresh clone of
4f818cc, whose tree differs from the release commit only in a note of the
release 1.4 record, passed ``env HOME= bash .ci/run`` in 16 steps and
1,081 s.

2 Clean build
=============

The following table gives the runs of the clean build with their times
and results.

=================================== ============ ==============================================
Run                                 Time         Result
=================================== ============ ==============================================
``make signoff``                    65 min 48 s  exit 0, both grades passed
  four-lane layouts and sign-off,   13 min       SIGNOFF PASS, 31 checks passed
  ``mlse_branch``
  sign-off, ``mlse_top``            15 min       SIGNOFF PASS, 32 checks passed
  four-lane own checks              3 min        all passed
  eight-lane layouts and sign-off,  14 min       SIGNOFF PASS, 31 checks passed
  ``mlse_branch_lanes8``
  sign-off, ``mlse_top_lanes8``     17 min       SIGNOFF PASS, 32 checks passed
  eight-lane own checks             3 min        all passed
``signoff run --release``,          3 min 33 s   SIGNOFF PASS, 31 checks passed
``mlse_branch``
``signoff run --release``,          7 min 58 s   SIGNOFF PASS, 32 checks passed
``mlse_top``
``signoff run --release``,          4 min 26 s   SIGNOFF PASS, 31 checks passed
``mlse_branch_lanes8``
``signoff run --release``,          6 min 55 s   SIGNOFF PASS, 32 checks passed
``mlse_top_lanes8``
``make handoff``                    19 s         exit 0, two sets of 32 files each
=================================== ============ ==============================================

The times of the steps inside ``make signoff`` are read from the dates of
the files that each step wrote, to the minute. Every whole run checked the
record and found its figures within 2% of runs/signoff.csv, which the
whole runs of the working build had written with ``--record``. The release
runs leave out the kit's extra DRC rules, since each level holds over
10,000 cells, and the whole runs of ``make signoff`` ran them and found no
marker. Density was not checked in any run.

The own checks of each grade are given in the following table, equal in
both grades where one entry is given.

=============================== ============================== ==============================
Check                           Four lanes                     Eight lanes
=============================== ============================== ==============================
four-state, RTL and routed      no unknown output, 24 of 24    no unknown output, 24 of 24
netlists                        decisions                      decisions
floorplan, placed and routed,   0 faults                       0 faults
both levels
routed netlists against the     both levels equivalent         both levels equivalent
RTL (``LEVEL-eq-final``)
memory and clock-cell map       213 IHP and 216 sky130         212 IHP and 215 sky130
                                instances matched              instances matched
sky130 streams                  equal in 11 runs               equal in 11 runs
schedule margins                12 runs, PASS                  12 runs, PASS
views parasitics                6 files within 1e-4            6 files within 1e-4
view against the partition      17 groups, worst 0.0023 ns     16 groups, worst 0.0023 ns
top through the views against   32 paths, within 0.001 ns      32 paths, within 0.001 ns
flat timing
clock slew, func, shift and     18 reports, 0 faults, worst    18 reports, 0 faults, worst
capture                         0.208 ns                       0.235 ns
spare cells, both levels        0 faults                       0 faults
flat timing, three modes        6 sessions, 0 faults           6 sessions, 0 faults
scan shift                      8 and 48 chains, 0 faults      8 and 48 chains, 0 faults
=============================== ============================== ==============================

3 Figures against the README
============================

The routed DEFs, netlists and GDS of all four levels of the clean build are
the same, byte for byte, as those of the working build whose figures the
README gives (Run record: port buffers, first clock buffers and spare
flip-flops). The following table gives the main figures of the clean build
beside the README's. Timing is at the slow corner on sign-off's extraction
and hold at the fast corner.

=============================== ================= ================= ================== ==================
Figure                          Four lanes, build Four lanes,       Eight lanes,       Eight lanes,
                                                  README            build              README
=============================== ================= ================= ================== ==================
setup, partition                +0.3161 ns        +0.316 ns         +0.4447 ns         +0.445 ns
setup, top                      +0.5607 ns        +0.561 ns         +0.4804 ns         +0.480 ns
hold, partition                 +0.0553 ns        +0.055 ns         +0.0480 ns         +0.048 ns
hold, top                       +0.0298 ns        +0.030 ns         +0.0234 ns         +0.023 ns
capture setup, top              +23.0909 ns       +23.091 ns        +23.0836 ns        +23.084 ns
die area, partition             1,371,302 um2     1,371,302 um2     1,439,041 um2      1,439,041 um2
die area, top                   7,194,849 um2     7,194,849 um2     7,542,434 um2      7,542,434 um2
power, partition / top          19.73 / 95.89 mW  19.73 / 95.89 mW  36.58 / 172.44 mW  36.58 / 172.44 mW
=============================== ================= ================= ================== ==================

Each figure of the build equals the README's to its last digit.

4 Checksums
===========

The following table gives the SHA-256 of the GDS and routed netlists of
both grades as ``make handoff`` copied them into the sets.

=========================== ======= ==================================================================
File                        Grade   SHA-256
=========================== ======= ==================================================================
mlse_branch/mlse_branch.gds lanes4  62a395cd383c66ddac905a2cc5c3a7dc89d6932d0d521ce3164e7f588defef5c
mlse_branch/mlse_branch.v   lanes4  01ddb5179ea0fbe40deae41fa5fc4c6803f3adc4a19c96230e49f20dcb977c24
mlse_top/mlse_top.gds       lanes4  68a16a3169ff031356b798b6f2ce903b62918edecb56da74e13ae48c5cbbd6a4
mlse_top/mlse_top.v         lanes4  06b83be2a5ae90474db8d040f112edd7ae2be38cc3f951a1db07ddb406acb976
mlse_branch/mlse_branch.gds lanes8  a04bb663b8b2d9f97e2d80e422e21db527837ab1bb4103b15909f22a3055fe33
mlse_branch/mlse_branch.v   lanes8  42339c2aaff8c19f3033da60a76bbbb8d779f02db7dbcd19de11ac279a1ea3a6
mlse_top/mlse_top.gds       lanes8  57c21452e460765616bbed0c1c252d61665ebdeaa95823b57f82bb88cb4df122
mlse_top/mlse_top.v         lanes8  535a7e112ec3db36995d76dc5b56763a727f761af5637f60831531582380510b
=========================== ======= ==================================================================

5 Change trials
===============

The trial changes of Run record: port buffers, first clock buffers and
spare flip-flops, section 7, were judged on the working build, whose
layouts equal the release's, by whole runs of the trial configurations
(``signoff/LEVEL_eco_trial.toml``, ``signoff/LEVEL_lanes8_eco_trial.toml``)
with ``--record``. Each configuration keeps the base layers, placement,
clock tree, ports, outline, pins and pin order of the routed start by the
frozen check. The following table gives the runs.

=================================== ============ ==================================== ===================
Configuration                       Time         Result                               Setup, hold, ns
=================================== ============ ==================================== ===================
``mlse_branch_eco_trial``           11 min 12 s  SIGNOFF PASS, 30 checks passed;      +0.315, +0.055
                                                 frozen 7 of 7, DRC and LVS clean
``mlse_top_eco_trial``              15 min 53 s  SIGNOFF PASS, 31 checks passed;      +0.561, +0.030
                                                 frozen 7 of 7, DRC and LVS clean
``mlse_branch_lanes8_eco_trial``    11 min 34 s  SIGNOFF PASS, 30 checks passed;      +0.445, +0.048
                                                 frozen 7 of 7, DRC and LVS clean
``mlse_top_lanes8_eco_trial``       16 min 56 s  SIGNOFF PASS, 31 checks passed;      +0.480, +0.023
                                                 frozen 7 of 7, DRC and LVS clean
=================================== ============ ==================================== ===================

The level's own sign-off gave the same setup and hold before each change,
but for the four-lane partition's setup, +0.316 ns before and +0.315 ns
after. A first run of the four-lane partition's trial without ``--record``
failed the record check alone, since runs/signoff.csv held no row for a
trial configuration, so every trial was run again with ``--record``. A first run of the eight-lane top's trial wrote its reports
under build/signoff, where its check of the partition's own sign-off did not
find the eight-lane partition's run (build/lanes8/signoff), so its LVS of
the partition inside it failed; it was stopped and run again with its
reports under build/lanes8/signoff.
