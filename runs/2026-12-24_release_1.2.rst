.. ===========================================================================
.. 2026-12-24_release_1.2.rst
.. Clean build, hand-off and release runs of 1.2
.. ===========================================================================

=============================
Run record: release 1.2
=============================

1 Release commit
================

Release 1.2 is commit b73043d. It holds both speed grades: the four-lane
grade of release 1.1 and the eight-lane grade. The commit was cloned into
an empty folder, and its build folder was made a link to an empty folder
under /var/cache. The following commands were then run in that clone, one
after the other, on a machine of 15 cores::

    make signoff
    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top
    signoff run signoff/mlse_branch_lanes8.toml --release --out build/lanes8/signoff/release_mlse_branch
    signoff run signoff/mlse_top_lanes8.toml --release --out build/lanes8/signoff/release_mlse_top
    make handoff

Every command exited 0. ``make signoff`` ran the four-lane grade first and
then the eight-lane grade, each in a make of its own, and printed::

    signoff: grade lanes4 passed
    signoff: grade lanes8 passed

2 Clean build
=============

The following table gives the runs of the clean build with their times
and results.

=================================== ============ ==============================================
Run                                 Time         Result
=================================== ============ ==============================================
``make signoff``                    82 min 22 s  exit 0, both grades passed
  four-lane layouts, synthesis to   2 min        -
  views
  sign-off, ``mlse_branch``         12 min       SIGNOFF PASS, 30 checks passed
  sign-off, ``mlse_top``            21 min       SIGNOFF PASS, 31 checks passed
  four-lane own checks              3 min        every check passed
  eight-lane layouts                2 min        -
  sign-off, ``mlse_branch_lanes8``  15 min       SIGNOFF PASS, 30 checks passed
  sign-off, ``mlse_top_lanes8``     23 min       SIGNOFF PASS, 31 checks passed
  eight-lane own checks             4 min        every check passed
``signoff run --release``,          5 min 4 s    SIGNOFF PASS, 30 checks passed
``mlse_branch``
``signoff run --release``,          9 min 39 s   SIGNOFF PASS, 31 checks passed
``mlse_top``
``signoff run --release``,          5 min 9 s    SIGNOFF PASS, 30 checks passed
``mlse_branch_lanes8``
``signoff run --release``,          7 min 52 s   SIGNOFF PASS, 31 checks passed
``mlse_top_lanes8``
``make handoff``                    19 s         exit 0, two sets of 27 files each
=================================== ============ ==============================================

The times of the steps inside ``make signoff`` are read from the dates of
the files that each step wrote, to the minute. Every run of the sign-off
command, whole or for release, found nothing not applicable beyond
frozen, rebuilt and faults, and levels at the partitions. Every run
checked the record and found its figures within 2% of runs/signoff.csv.
The release runs note that they leave out the kit's extra DRC rules, since
each level holds over 10,000 cells, and the whole runs of ``make signoff``
ran them and found no marker. Density was not checked in any run.

The own checks of each grade all passed. Their results are given in the
following table, equal in both grades where one entry is given.

=============================== ============================== ==============================
Check                           Four lanes                     Eight lanes
=============================== ============================== ==============================
four-state, RTL and routed      no unknown output, 24 of 24    no unknown output, 24 of 24
netlists                        decisions                      decisions
floorplan, placed and routed,   0 faults                       0 faults
both levels
memory and clock-cell map       213 IHP and 216 sky130         212 IHP and 215 sky130
                                instances matched              instances matched
sky130 streams                  equal in 11 runs               equal in 11 runs
schedule margins                12 runs, PASS                  12 runs, PASS
cell count                      passed                         passed
views parasitics                6 files within 1e-4            6 files within 1e-4
view against the partition      17 groups, worst 0.0013 ns     16 groups, worst 0.0013 ns
top through the views against   32 paths, within 0.010 ns      32 paths, within 0.010 ns
flat timing
clock slew                      12 reports, 0 faults           12 reports, 0 faults
flat timing                     4 sessions, 0 faults           4 sessions, 0 faults
scan shift                      8 and 48 chains, 0 faults      8 and 48 chains, 0 faults
=============================== ============================== ==============================

3 Figures against the README
============================

The following table gives the main figures of the clean build beside those
that the README of the release commit gives. Timing is at the slow corner
on sign-off's extraction and hold at the fast corner. Each figure of the
build equals the README's to its last digit.

=============================== ================= ================= ================= =================
Figure                          Four lanes, build Four lanes,       Eight lanes,      Eight lanes,
                                                  README            build             README
=============================== ================= ================= ================= =================
setup, partition                +0.3231 ns        +0.323 ns         +0.1196 ns        +0.120 ns
setup, top                      +0.9852 ns        +0.985 ns         +0.7153 ns        +0.715 ns
hold, partition                 +0.1159 ns        +0.116 ns         +0.1252 ns        +0.125 ns
hold, top                       +0.1050 ns        +0.105 ns         +0.1176 ns        +0.118 ns
flat setup, clk                 +0.323 ns         +0.323 ns         +0.119 ns         +0.119 ns
flat setup, fe_clk / hclk       +3.267 / +1.246   +3.267 / +1.246   +2.360 / +0.874   +2.360 / +0.874
flat hold, clk                  +0.122 ns         -                 +0.097 ns         +0.097 ns
die area, partition             1,349,814 um2     1,349,814 um2     1,415,733 um2     1,415,733 um2
die area, top                   7,099,531 um2     7,099,531 um2     7,444,392 um2     7,444,392 um2
power, partition / top          19.16 / 92.77 mW  19.16 / 92.77 mW  35.89 / 168.92 mW 35.89 / 168.92 mW
drop over every strap, top      0.10%             0.10%             0.11%             0.11%
synthesized cells, all levels   83,276            83,276            93,920            93,920
placed cells, no fill           110,699           110,699           125,507           125,507
mutants, partition, all /       29 of 30 /        29 of 30 /        29 of 30 /        29 of 30 /
control                         16 of 20          16 of 20          18 of 20          18 of 20
mutants, top, all / control     26 of 30 /        26 of 30 /        26 of 30 /        26 of 30 /
                                18 of 20          18 of 20          19 of 20          19 of 20
=============================== ================= ================= ================= =================

The four-lane flat hold of the clock ``clk`` at the fast corner is
+0.122 ns. The README gives the flat figure of all clocks, +0.105 ns,
which the fast corner's ``fe_clk`` sets.

4 Checksums
===========

The GDS and netlists of both hand-off sets have the following SHA-256
sums::

    8fe9f258b2e1b9c241e49cfc6ea8fe9d2169112072cbc348a5d2bceacda45129  lanes4/mlse_branch/mlse_branch.gds
    21500d5c9071b05ffa6feeb6bd73cb2c8f0eb89f845cf152d5558df541941718  lanes4/mlse_top/mlse_top.gds
    b1d3ad1c5322a82587d06ab5952c8f59889948f25df6e0f245ff396ade42d599  lanes4/mlse_branch/mlse_branch.v
    e9014a1c8ae0254d38f32a87209c2127e7708fd5d94e50f2f1a87560367a88b1  lanes4/mlse_top/mlse_top.v
    02cc61ffc5366729516a28d376366c6f35a47557cb0413145f6c55269a89c31b  lanes8/mlse_branch/mlse_branch.gds
    929893413bf68fab48e18b04acb098943a892a49be5102a0aea8d870373eeefb  lanes8/mlse_top/mlse_top.gds
    a66cd6cefc212199cfe680e910f36c5e491dd8fa6ca9eea5467315bb1238b08d  lanes8/mlse_branch/mlse_branch.v
    bcb7637993d08b8a395f07de6505f8a3eb834240bca037c37d99b4f37b8c10cc  lanes8/mlse_top/mlse_top.v

The four four-lane sums equal those of release 1.1 (Run record: release
1.1, section 3), so the four-lane grade is handed over byte for byte as
released in 1.1. The eight-lane sums equal those of the working build on
which the grade's figures were recorded (Run record: eight-lane grade
within its outline). Each set's ``SHA256SUMS`` was checked again with
``sha256sum -c`` after the build, and both manifests name commit b73043d
with a clean working tree.

5 Continuous integration
========================

``env HOME= bash .ci/run`` in a fresh clone of 839dd37 passed all 16 steps
in 1,123 s, while a sign-off run and the edge-fed runs shared the machine.
The commits from 839dd37 to b73043d change documents, the generated feed
points of the four-lane top and the tools' README, which CI does not run.

6 Open at the release
=====================

The open points are those that the release notes list. No check was left
failing, and the pending list holds only its two project rows,
``ir-sources`` and ``frame-mark``.
