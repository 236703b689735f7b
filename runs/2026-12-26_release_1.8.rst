.. ===========================================================================
.. 2026-12-26_release_1.8.rst
.. Clean build, hand-off and release runs of 1.8
.. ===========================================================================

=============================
Run record: release 1.8
=============================

1 Release commit
================

Release 1.8 is commit 79b55fa. It holds the repaired register set (Run
record: register set against starts and resets), both tops laid out again
from that RTL, their sign-off figures in runs/signoff.csv, and the
partitions of release 1.7. The commit was cloned into an empty folder, and
its build folder was made a link to an empty folder under /var/cache. The
following commands were then run in that clone, one after the other, on a
machine of 15 cores::

    make signoff
    signoff run signoff/mlse_branch.toml --release --out build/signoff/release_mlse_branch
    signoff run signoff/mlse_top.toml --release --out build/signoff/release_mlse_top
    signoff run signoff/mlse_branch_lanes8.toml --release --out build/signoff/release_mlse_branch_lanes8
    signoff run signoff/mlse_top_lanes8.toml --release --out build/signoff/release_mlse_top_lanes8
    make handoff

``make signoff`` exited 0 and printed::

    signoff: grade lanes4 passed
    signoff: grade lanes8 passed

Every whole run of the sign-off command in it gave SIGNOFF PASS, and every
own check of both grades passed. The four release runs gave SIGNOFF PASS
too, and ``make handoff`` exited 0 with two sets of 32 files, both
SHA256SUMS checked again, the manifests naming 79b55fa with a clean tree.

2 Clean build
=============

The following table gives the runs of the clean build with their times
and results. The times inside ``make signoff`` are read from the dates of
the stage stamps and run folders, to the minute.

=================================== ============ ==============================================
Run                                 Time         Result
=================================== ============ ==============================================
``make signoff``                    102 min 37 s exit 0, both grades passed
  four-lane layouts                 6 min        both levels through fill and views
  sign-off, ``mlse_branch``         16 min       SIGNOFF PASS, 31 checks passed, drc with
                                                 density and the extra rules (959 s)
  sign-off, ``mlse_top``            20 min       SIGNOFF PASS, 32 checks passed, drc with
                                                 density (1,206 s), lvs 12 of 12, levels and
                                                 record passed
  four-lane own checks              8 min        all passed
  eight-lane layouts                6 min        both levels through fill and views
  sign-off, ``mlse_branch_lanes8``  16 min       SIGNOFF PASS, 31 checks passed, drc with
                                                 density and the extra rules (937 s)
  sign-off, ``mlse_top_lanes8``     23 min       SIGNOFF PASS, 32 checks passed, drc with
                                                 density (1,379 s), lvs 12 of 12, levels and
                                                 record passed
  eight-lane own checks             7 min        all passed
``signoff run --release``,          5 min 20 s   SIGNOFF PASS, 31 checks passed
``mlse_branch``
``signoff run --release``,          20 min 33 s  SIGNOFF PASS, 32 checks passed
``mlse_top``
``signoff run --release``,          5 min 37 s   SIGNOFF PASS, 31 checks passed
``mlse_branch_lanes8``
``signoff run --release``,          20 min 8 s   SIGNOFF PASS, 32 checks passed
``mlse_top_lanes8``
``make handoff``                    24 s         exit 0, two sets of 32 files each
=================================== ============ ==============================================

Every whole run checked the record and found its figures within 2% of
runs/signoff.csv. The partitions' whole runs ran the kit's main and extra
DRC rules with density, and the tops' runs the main rules with density
(the extra rules left out, as in a release run). No run found a DRC
marker, and LVS was clean at every level, the tops taking their partition
as clean from the partition's passing run.

The own checks of both grades all passed: the four-state runs of the RTL
and the routed netlists (no unknown output, 24 of 24 decisions), the
floorplans, both routed netlists of each grade proved equal to the RTL
(``LEVEL-eq-final``, EQUIVALENT at all four levels), the memory and
clock-cell map, the sky130 streams (equal in 11 runs), the schedule
margins (12 runs), the views, clock slew (18 reports), spare cells, flat
timing in three modes (6 sessions), scan shift (8 and 48 chains), the
TopMetal2 lanes and fill timing.

The mutant checks of the whole runs gave 29 of 30 and 16 of 20
(four-lane partition), 26 of 30 and 18 of 20 (four-lane top), 29 of 30 and
18 of 20 (eight-lane partition) and 26 of 30 and 19 of 20 (eight-lane
top). Mutant 2 of the tops' draw survives at both grades: it is argued to
change no port, not proved (Run record: register set against starts and
resets, section 2).

3 Figures against the README
============================

The routed DEFs, netlists and GDS of all four levels of the clean build
are the same, byte for byte, as those of the working build whose figures
the README gives (SHA-256 of each compared), and the partitions' are those
of release 1.7. The following table gives the main figures of the clean
build's whole runs beside the README's. Timing is at the slow corner on
sign-off's extraction and hold at the fast corner.

=============================== ================= ================= ================== ==================
Figure                          Four lanes, build Four lanes,       Eight lanes,       Eight lanes,
                                                  README            build              README
=============================== ================= ================= ================== ==================
setup, partition                +0.7436 ns        +0.744 ns         +0.7249 ns         +0.725 ns
setup, top                      +0.6158 ns        +0.616 ns         +0.6341 ns         +0.634 ns
hold, partition                 +0.0716 ns        +0.072 ns         +0.0751 ns         +0.075 ns
hold, top                       +0.0558 ns        +0.056 ns         +0.0688 ns         +0.069 ns
power, partition / top          19.753 / 96.250   19.75 / 96.25 mW  36.467 / 172.622   36.47 / 172.62 mW
                                mW                                  mW
=============================== ================= ================= ================== ==================

4 Checksums
===========

The following table gives the SHA-256 of the filled GDS and the routed
netlists of both grades as ``make handoff`` copied them into the sets.

=========================== ======= ==================================================================
File                        Grade   SHA-256
=========================== ======= ==================================================================
mlse_branch/mlse_branch.gds lanes4  af8f0cc955bcc4e9a9b405932cdd8facbdbd403ec9fcc4cf80ba11e5c2ad36e0
mlse_branch/mlse_branch.v   lanes4  f7b342d1b565a291765b11d1796ac648bffc709e2ee4ab92dbb39eae1083e7b8
mlse_top/mlse_top.gds       lanes4  b4b0967cddab544bd6c5b81ae8cabafef7d8cf1b849ffb0f3a922f502ed23e6f
mlse_top/mlse_top.v         lanes4  9e60a5d4e09aa8476bf652a4be2ee466e5108022a16d430f18107d725388145d
mlse_branch/mlse_branch.gds lanes8  571f5dcdeee6ad6058357b56956dbda3c7dd463fe307390044020251be11fbbe
mlse_branch/mlse_branch.v   lanes8  da08d052908f677a42f82c27b4c892a69d76ea11b0c1aaf94dc4fc6193bbf2cb
mlse_top/mlse_top.gds       lanes8  22a8b1ebad0343c36b35e2e69da184ba2e86a03444d440ebe8b7369cc08af030
mlse_top/mlse_top.v         lanes8  830036d17b06300901018d4e0e4fdddd2c84358b15a4ce30d22085a261459b89
=========================== ======= ==================================================================

The partitions' files are those of release 1.7, byte for byte (Run record:
release 1.7, section 5).

5 Excerpt of the release runs
=============================

The drc, lvs, levels and record lines and the verdicts of the four
``signoff run --release`` logs, in the order run. A release run leaves the
kit's extra rules out at every level::

    PASS  lvs          10 of 10 items passed, 294 s
    PASS  drc          3 of 3 items passed, 316 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_branch: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lvs          12 of 12 items passed, 605 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mlse_top: 32 passed; not applicable: rebuilt, faults
    PASS  lvs          10 of 10 items passed, 311 s
    PASS  drc          3 of 3 items passed, 332 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlse_branch_lanes8: 31 passed; not applicable: rebuilt, levels, faults
    PASS  lvs          12 of 12 items passed, 600 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mlse_top_lanes8: 32 passed; not applicable: rebuilt, faults
