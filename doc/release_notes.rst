.. ===========================================================================
.. release_notes.rst
.. Changes of each release of the detector
.. ===========================================================================

============================
MLSE Detector: Release Notes
============================

1 Release 1.0
=============

Release 1.0 is the commit that runs/2026-12-24_release_1.0.rst names. Both
levels gave SIGNOFF PASS in a ``make signoff`` from a clean checkout of that
commit, and ``make handoff`` built the hand-off set from the same build.
The RTL was frozen at commit 1b7abc6. The changes since the freeze are
listed in the following table with their reasons.

========= ============================================== ==================================================
Commit    Change                                         Reason
========= ============================================== ==================================================
b7a6ad9   the top is synthesized against the routed      a clean build synthesized the top against a stub
          partition's timing view                        of the partition (runs/2026-12-24_clean_signoff.rst)
46d3a5e   tap hold reads choose their slot by            two reads could pass the end of their arrays in
          comparison; the tap rotation is written once   their arithmetic, and the rotation was written
          as package functions                           twice (runs/2026-12-24_rtl_review.rst)
6400266   the equivalence job leaves no unknown of the   the tap hold reads no longer leave their arrays
          reference free
3114cff   the top reads the partition's views from the   a build in another folder mixed its top with the
          build folder in use                            main folder's partition
4ffc6c2   the root of fe_clk's register tree is delayed  the sample buffer memories led their registers by
          so that its memories lead by the core's lead   0.10 to 0.24 ns, and 81 hold buffers stood on their
                                                         write pins (runs/2026-12-24_clock_trees.rst)
dd884dd   the shift-mode reset exceptions name every     they reached synchronizer inputs that their reason
          endpoint they reach; a crossing pair that      did not name, and the pair matched no path
          matched nothing is gone                        (runs/2026-12-24_exceptions.rst)
edd1f2b   the hand-off set carries the SPEF of each RC   the hand-off held one nominal SPEF and constraints
          corner and self-contained constraints          that need the sign-off installation
e50cb03   the reset_fe run resets the core with the      two control mutants of the partition survived
          clocks stopped in test mode                    (runs/2026-12-24_mutants.rst)
0cf0780   make handoff waits for both levels' views      a clean build's hand-off found the top's views
          and the sky130 synthesis report                missing (runs/2026-12-24_release_1.0.rst)
========= ============================================== ==================================================

The open points of the release are those of the pending list of the
sign-off configuration, which the README and the integration notes give.
