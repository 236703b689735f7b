.. ===========================================================================
.. 2026-12-25_release_1.3.rst
.. Clean build, hand-off and release runs of 1.3
.. ===========================================================================

=============================
Run record: release 1.3
=============================

1 Release commit
================

Release 1.3 is commit b8aff0b. It holds both speed grades, laid out again
by the flow of the area and power recovery (Run record: area and power
recovery), with scan capture timed as a third mode. The commit was cloned
into an empty folder, and its build folder was made a link to an empty
folder under /var/cache. The following commands were then run in that
clone, one after the other, on a machine of 15 cores::

    make signoff
    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top
    signoff run signoff/mlse_branch_lanes8.toml --release --out build/lanes8/signoff/release_mlse_branch
    signoff run signoff/mlse_top_lanes8.toml --release --out build/lanes8/signoff/release_mlse_top
    make handoff

Every command exited 0. ``make signoff`` ran the four-lane grade first and then the
eight-lane grade, each in a make of its own, and printed::

    signoff: grade lanes4 passed
    signoff: grade lanes8 passed

2 Clean build
=============

The following table gives the runs of the clean build with their times
and results.

=================================== ============ ==============================================
Run                                 Time         Result
=================================== ============ ==============================================
``make signoff``                    68 min 6 s   exit 0, both grades passed
  four-lane layouts, synthesis to   2 min        -
  views
  sign-off, ``mlse_branch``         11 min       SIGNOFF PASS, 30 checks passed
  sign-off, ``mlse_top``            16 min       SIGNOFF PASS, 31 checks passed
  four-lane own checks              5 min        every check passed
  eight-lane layouts                2 min        -
  sign-off, ``mlse_branch_lanes8``  11 min       SIGNOFF PASS, 30 checks passed
  sign-off, ``mlse_top_lanes8``     19 min       SIGNOFF PASS, 31 checks passed
  eight-lane own checks             3 min        every check passed
``signoff run --release``,          4 min 21 s   SIGNOFF PASS, 30 checks passed
``mlse_branch``
``signoff run --release``,          7 min 45 s   SIGNOFF PASS, 31 checks passed
``mlse_top``
``signoff run --release``,          4 min 21 s   SIGNOFF PASS, 30 checks passed
``mlse_branch_lanes8``
``signoff run --release``,          6 min 14 s   SIGNOFF PASS, 31 checks passed
``mlse_top_lanes8``
``make handoff``                    18 s         exit 0, two sets of 30 files each
=================================== ============ ==============================================

The times of the steps inside ``make signoff`` are read from the dates of
the files that each step wrote, to the minute. Every run of the sign-off
command, whole or for release, found nothing not applicable beyond
frozen, rebuilt and faults, and levels at the partitions. Every whole run
checked the record and found its figures within 2% of runs/signoff.csv,
which the whole runs of the working build had written with ``--record``.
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
routed netlists against the     both levels equivalent         both levels equivalent
RTL (``LEVEL-eq-final``)
memory and clock-cell map       213 IHP and 216 sky130         212 IHP and 215 sky130
                                instances matched              instances matched
sky130 streams                  equal in 11 runs               equal in 11 runs
schedule margins                12 runs, PASS                  12 runs, PASS
cell count                      passed                         passed
views parasitics                6 files within 1e-4            6 files within 1e-4
view against the partition      17 groups, worst 0.0017 ns     16 groups, worst 0.0013 ns
top through the views against   32 paths, within 0.010 ns      32 paths, within 0.010 ns
flat timing
clock slew                      12 reports, 0 faults           12 reports, 0 faults
flat timing                     4 sessions, 0 faults           4 sessions, 0 faults
scan shift                      8 and 48 chains, 0 faults      8 and 48 chains, 0 faults
=============================== ============================== ==============================

3 Figures against the README
============================

The routed DEFs, netlists and GDS of all four levels of the clean build are
the same, byte for byte, as those of the working build whose figures the
README gives (Run record: area and power recovery). The following table
gives the main figures of the clean build beside the README's. Timing is at
the slow corner on sign-off's extraction and hold at the fast corner. Each
figure of the build equals the README's to its last digit.

=============================== ================= ================= ================= =================
Figure                          Four lanes, build Four lanes,       Eight lanes,      Eight lanes,
                                                  README            build             README
=============================== ================= ================= ================= =================
setup, partition                +0.3569 ns        +0.357 ns         +0.2823 ns        +0.282 ns
setup, top                      +0.6052 ns        +0.605 ns         +0.4497 ns        +0.450 ns
hold, partition                 +0.0532 ns        +0.053 ns         +0.0507 ns        +0.051 ns
hold, top                       +0.0657 ns        +0.066 ns         +0.0666 ns        +0.067 ns
capture setup, top              +22.8234 ns       +22.823 ns        +23.1991 ns       +23.199 ns
die area, partition             1,371,302 um2     1,371,302 um2     1,439,041 um2     1,439,041 um2
die area, top                   7,194,849 um2     7,194,849 um2     7,542,434 um2     7,542,434 um2
power, partition / top          19.28 / 93.36 mW  19.28 / 93.36 mW  35.66 / 168.53 mW 35.66 / 168.53 mW
drop over every strap, top      0.12%             0.12%             0.11%             0.11%
synthesized cells, all levels   83,286            83,286            93,889            93,889
placed cells, no fill           106,330           106,330           119,176           119,176
=============================== ================= ================= ================= =================

4 Checksums
===========

The GDS and netlists of both hand-off sets have the following SHA-256
sums::

    725c2285e842061b471229b54964e127f1d2c0f9886242c96074da5d3e55c0c8  lanes4/mlse_branch/mlse_branch.gds
    22c1cc5194f2c8b8c76f0bffa36e99589340c356bb150cac7a0402a281633d0e  lanes4/mlse_top/mlse_top.gds
    08c285a7f2907732705bb92b3916914f336251d98a85c67ddc07b93fec497415  lanes4/mlse_branch/mlse_branch.v
    cd839a0b69cb10542ca12d51ea045ef316400eca9fe200913a5339c8d611bb11  lanes4/mlse_top/mlse_top.v
    aac561571e589a740ced7ecf1866f495c5ca54cc2293eed05eaec0730e5a4b81  lanes8/mlse_branch/mlse_branch.gds
    22e14b5131ca7a8e75de521407f4cbf59b63026b326f3bfcc6b2f4f075660a35  lanes8/mlse_top/mlse_top.gds
    70d9aff618ca8034a64b443743cb148a6e45bb404e19dde5e6b96a8c9821de93  lanes8/mlse_branch/mlse_branch.v
    9fcc685fff7ea4ccafdf6a12ecd21089a805e8fda5deefd3c7571e993dcd755e  lanes8/mlse_top/mlse_top.v

Each equals the sum of the same file in the working build. Each set's
``SHA256SUMS`` was checked again with ``sha256sum -c`` after the build, and
both manifests name commit b8aff0b with a clean working tree.

5 Continuous integration
========================

``env HOME= bash .ci/run`` in a fresh clone of f7575c9 passed all 16 steps
in 1,039 s, while the clean build's first whole sign-off run shared the
machine. The commits from f7575c9 to b8aff0b change the
integration notes and the specification only, which CI does not run.

6 Open at the release
=====================

The open points are those that the release notes list. No check was left
failing, and the pending list holds only its two project rows,
``ir-sources`` and ``frame-mark``.
