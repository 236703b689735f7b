.. ===========================================================================
.. 2026-12-25_release_1.4.rst
.. Clean build, hand-off and release runs of 1.4
.. ===========================================================================

=============================
Run record: release 1.4
=============================

1 Release commit
================

Release 1.4 is commit 85e313e. It holds both speed grades with spare cells
in the outlines and under the pins of release 1.3, the reset and scan
enable trees built anew and the metal-only change stage (Run record: spare
cells and metal-only changes). The commit was cloned into an empty folder,
and its build folder was made a link to an empty folder under /var/cache.
The following commands were then run in that clone, one after the other,
on a machine of 15 cores::

    make signoff
    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top
    signoff run signoff/mlse_branch_lanes8.toml --release --out build/signoff/release_mlse_branch_lanes8
    signoff run signoff/mlse_top_lanes8.toml --release --out build/signoff/release_mlse_top_lanes8
    make handoff

``make signoff`` exited 1, because two of its own checks fail as Run
record: spare cells and metal-only changes, section 8, gives, and printed::

    signoff: grade lanes4 FAILED
    signoff: grade lanes8 FAILED

Every run of the sign-off command in it gave SIGNOFF PASS. The four
release runs gave SIGNOFF PASS, and ``make handoff`` exited 0 with two sets
of 32 files, both SHA256SUMS checked again, the manifests naming 85e313e
with a clean tree. Each set now lists the spare cells of both levels
(``LEVEL.spares.csv``). The release commit's README gave the four-lane
partition's power as 19.85 mW, a slip in rounding 19.8446 mW, which commit
19be6dd corrects.

2 Clean build
=============

The following table gives the runs of the clean build with their times
and results.

=================================== ============ ==============================================
Run                                 Time         Result
=================================== ============ ==============================================
``make signoff``                    81 min 13 s  exit 2, both grades FAILED by their own checks
  four-lane layouts and sign-off,   14 min       SIGNOFF PASS, 31 checks passed
  ``mlse_branch``
  sign-off, ``mlse_top``            20 min       SIGNOFF PASS, 32 checks passed
  four-lane own checks              7 min        all passed but ``views-top`` and
                                                 ``clock-slew``
  eight-lane layouts and sign-off,  15 min       SIGNOFF PASS, 31 checks passed
  ``mlse_branch_lanes8``
  sign-off, ``mlse_top_lanes8``     22 min       SIGNOFF PASS, 32 checks passed
  eight-lane own checks             4 min        all passed but ``views-top``
``signoff run --release``,          4 min 12 s   SIGNOFF PASS, 31 checks passed
``mlse_branch``
``signoff run --release``,          9 min 24 s   SIGNOFF PASS, 32 checks passed
``mlse_top``
``signoff run --release``,          5 min 20 s   SIGNOFF PASS, 31 checks passed
``mlse_branch_lanes8``
``signoff run --release``,          8 min 2 s    SIGNOFF PASS, 32 checks passed
``mlse_top_lanes8``
``make handoff``                    24 s         exit 0, two sets of 32 files each
=================================== ============ ==============================================

The times of the steps inside ``make signoff`` are read from the dates of
the files that each step wrote, to the minute. The whole runs count one
check more than the working build's, the record, which the working build
wrote and did not compare.

Every whole run checked the record and found its figures within 2% of
runs/signoff.csv, which the whole runs of the working build had written
with ``--record``. The release runs leave out the kit's extra DRC rules,
since each level holds over 10,000 cells, and the whole runs of ``make
signoff`` ran them and found no marker. Density was not checked in any
run.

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
view against the partition      17 groups, worst 0.0020 ns     16 groups, worst 0.0016 ns
top through the views against   FAILED: 4 of 32 paths, the     FAILED: 4 of 32 paths, 15 to
flat timing                     partitions' inputs, 17 to      16 ps beyond 10 ps
                                18 ps beyond 10 ps
clock slew, func, shift and     FAILED: 6 faults, the top's    18 reports, 0 faults
capture                         ``clk`` port net at 0.254 ns
                                (slow corner, 2 pins, 3 modes)
spare cells, both levels        0 faults                       0 faults
flat timing, three modes        6 sessions, 0 faults           6 sessions, 0 faults
scan shift                      8 and 48 chains, 0 faults      8 and 48 chains, 0 faults
=============================== ============================== ==============================

3 Figures against the README
============================

The routed DEFs, netlists and GDS of all four levels of the clean build are
the same, byte for byte, as those of the working build whose figures the
README gives (Run record: spare cells and metal-only changes). The following table gives the main figures of the clean
build beside the README's. Timing is at the slow corner on sign-off's
extraction and hold at the fast corner.

=============================== ================= ================= ================= =================
Figure                          Four lanes, build Four lanes,       Eight lanes,      Eight lanes,
                                                  README            build             README
=============================== ================= ================= ================= =================
setup, partition                +0.7096 ns        +0.710 ns         +0.6468 ns        +0.647 ns
setup, top                      +0.4560 ns        +0.456 ns         +0.1026 ns        +0.103 ns
hold, partition                 +0.0545 ns        +0.054 ns         +0.0591 ns        +0.059 ns
hold, top                       +0.0192 ns        +0.019 ns         +0.0654 ns        +0.065 ns
capture setup, top              +23.1105 ns       +23.110 ns        +23.0241 ns       +23.024 ns
die area, partition             1,371,302 um2     1,371,302 um2     1,439,041 um2     1,439,041 um2
die area, top                   7,194,849 um2     7,194,849 um2     7,542,434 um2     7,542,434 um2
power, partition / top          19.84 / 95.64 mW  19.84 / 95.64 mW  36.49 / 171.66 mW 36.49 / 171.66 mW
=============================== ================= ================= ================= =================

Each figure of the build equals the README's to its last digit.

4 Checksums
===========

The following table gives the SHA-256 of the GDS and routed netlists of
both grades as ``make handoff`` copied them into the sets.

=========================== ======= ==================================================================
File                        Grade   SHA-256
=========================== ======= ==================================================================
mlse_branch/mlse_branch.gds lanes4  474857c149314ec1b9d237f4921058a48a30fbe49978bde35a7285915249a702
mlse_branch/mlse_branch.v   lanes4  ffec12dddaaf59b3fe8ddaa0b44f4881627850b9ae40d20a3f1b8b32225b86a8
mlse_top/mlse_top.gds       lanes4  104a7de5bf5a821d6d5ca6f8af76659e01c770b327633934e4ef7999df57ad95
mlse_top/mlse_top.v         lanes4  1aaffbac13640a368ffd11e5dd2e89ae6c95f1e3f3709ef8fd90a797bcb107ba
mlse_branch/mlse_branch.gds lanes8  7465d5f3b53ca447789ec4f05192d209d6b329ba10aa2369fe45d7d1a2c5c1fa
mlse_branch/mlse_branch.v   lanes8  1585258d52d29a6b4c121f1a34f3a4841685941a3dfbde3671c8b4cbd2c7fe8d
mlse_top/mlse_top.gds       lanes8  ffb19ea4c6aa7ff6acb435afc3c531b1bbdb8a5f0d7bee62afcb9ce8b287bf62
mlse_top/mlse_top.v         lanes8  c5894070b90663b3f2310220ac6eed6a3966edeb55ac2e91e8d3f64bc185ce79
=========================== ======= ==================================================================

5 Note added with release 1.5
=============================

The text above gives the exit of ``make signoff`` as 1 and the table of
section 2 as 2. The command exited 2, as the run's own log of its exit
status shows: make returns 2 where a recipe fails, and the recipe of
``signoff`` ended with 1 after both grades had failed their own checks.
