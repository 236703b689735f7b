.. ===========================================================================
.. 2026-12-24_release_1.0.rst
.. Clean build, hand-off and release runs of 1.0
.. ===========================================================================

=============================
Run record: release 1.0
=============================

1 Release commit
================

Release 1.0 is commit 6b68c2a. ``make signoff`` and then ``make handoff``
were run in a fresh clone of that commit, with the build folder an empty
folder, and both passed. The RTL is that of commit 46d3a5e, and the layouts
are byte for byte those of the closing sign-off
(runs/2026-12-24_closure_signoff.rst).

2 First clean build
===================

The first clean build, at commit 547b969, passed ``make signoff`` in
40 min 20 s with SIGNOFF PASS at both levels, but ``make handoff`` then
stopped at once::

    missing build/mlse_top/views/mlse_top.lef
    missing build/mlse_top/views/mlse_top_slow.lib

The hand-off rule named the top's view files but not the rule that writes
them, and ``make signoff`` writes only the partition's views, which the top
needs. Commit 0cf0780 makes the hand-off depend on both levels' view stamps
and on the sky130 synthesis summary. The release was then built again from
a fresh clone of 6b68c2a. CI ran from a fresh clone of 547b969 with an empty
HOME and passed all 10 steps in 584 s, and nothing that CI runs changed
after it.

3 Clean build of the release
============================

The following table gives the runs of the clean build of 6b68c2a.

=========================== ============ =======================================================
Run                         Time         Result
=========================== ============ =======================================================
``make signoff``            41 min 27 s  exit 0
Sign-off, mlse_branch                    SIGNOFF PASS, 30 checks passed, record within 2%
Sign-off, mlse_top                       SIGNOFF PASS, 31 checks passed, record within 2%
Flat timing                              passed, 4 sessions, 0 faults
Scan shift                               8 and 48 chains shifted, every length as listed
Four-state, floorplan, map,              passed
sky130 streams
``make handoff``            12 s         exit 0, 25 files, MANIFEST.rst and SHA256SUMS
=========================== ============ =======================================================

The main figures equal those of runs/signoff.csv, which the closing
sign-off recorded. They are given in the following table.

=============================== ============== ==============
Figure                          mlse_branch    mlse_top
=============================== ============== ==============
Setup slack, slow               +0.217 ns      +0.993 ns
Hold slack, fast                +0.116 ns      +0.110 ns
Power, workload                 19.38 mW       93.61 mW
Static drop, every top strap    0.10%          0.38%
Die area                        1,349,814 um2  7,099,531 um2
Synthesized cells               17,524         13,167
Mutants, all and control        29 of 30,      26 of 30,
                                16 of 20       18 of 20
Coverage, lines and branches    100%, 100%     100%, 100%
=============================== ============== ==============

The GDS and netlists handed over have these SHA-256 sums, the same as the
closing sign-off's build::

    eb87c98c1bde7f56c295408f991709a5f6afa86a5601f790e5c7a0fb0b8f962f  mlse_branch/mlse_branch.gds
    873f68bc3d8ed1ba0828584518281fb7a1d9103b48d6c21ef1adb3be7a1b62b9  mlse_branch/mlse_branch.v
    853ea54d9318780561111117861a38912888b078fcef3260411f4c3dbf663c85  mlse_top/mlse_top.gds
    155c2f099adf0508fecc6c9bc58f5f9a46dcbe0ea027bf5388d3192d886baac1  mlse_top/mlse_top.v

4 Release runs
==============

``signoff run --release`` was then run at each level on the layouts of the
clean build, the partition first, each into a folder of its own. At a
release the extra testbench does not count, and the mutant and coverage bars
bind on the main testbench alone. Both levels passed::

    SIGNOFF PASS mlse_branch: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mlse_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 6 min 35 s and the top's 10 min 39 s. The main
testbench alone caught 29 of 30 and 16 of 20 mutants in the partition and
26 of 30 and 18 of 20 at the top, with 100% of lines and branches covered.
A release of over 10,000 cells leaves out the kit's extra DRC rules, as both
runs note. The whole runs of ``make signoff`` ran them and found no marker.
Nothing was left open by the release runs.

5 Open at the release
=====================

The pending list of the sign-off configuration keeps two rows, which the
README and the integration notes give: the supply feed points of the chip
(``ir-sources``) and the frame mark's agreement with the deinterleaver
(``frame-mark``). The following points were found and not closed.

* Ten surviving mutants are argued equivalent to the design from the RTL and
  not proved, and the partition's test-enable inversion at
  ``u_tap_hold.g_group[2]`` still survives (runs/2026-12-24_mutants.rst).
* Sign-off's equivalence of the partition rests on 20,000 random cycles for
  309 of 12,023 compare points (the scaled taps ``u_lms.l1_scaled``). The
  project's own equivalence job proves every netlist of both levels in full.
* The Liberty views of each corner are written from the flow's one nominal
  extraction, so their figures are estimates. Flat timing on sign-off's
  extraction per corner stands in for them.
* The clock report gives up to 0.355 ns of slew at the slow corner at the
  input of a memory branch's second buffer. No limit applies there, and the
  registers' and memories' clock pins stay at 0.105 ns or less.
* In the functional mode sign-off counts one endpoint more under each reset
  exception than the project's exception table does
  (runs/2026-12-24_exceptions.rst).
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
  constraints and was not timed.
* The sign-off DRC runs leave out the kit's density rules (``density was not
  checked``), and the layouts carry no metal fill. Chip integration fills
  and checks density on the chip.
