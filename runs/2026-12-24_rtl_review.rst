.. ===========================================================================
.. 2026-12-24_rtl_review.rst
.. Tap hold reads and the shared tap rotation
.. ===========================================================================

==========================================
Run record: tap hold reads, tap rotation
==========================================

1 Changes
=========

Two RTL changes were made after the freeze at 1b7abc6, both asked for by the
review of the signed-off levels. They landed in commit 46d3a5e, and the
equivalence job lost its allowance for unknowns of the reference in commit
6400266.

The tap hold buffer read its group slots and tap entries with index
arithmetic on a two-bit slot pointer. The pointer never takes the value 3,
but the expressions could, so synthesis warned that two reads could pass
the end of their arrays (SV-276), and the equivalence job let the unknown
of the reference take any value there. The slots are now chosen by
comparison with each slot number, with slot 0 as the default, and the load
enables are decoded slot by slot, so no expression can leave an array.

The scaling by 1/sqrt(2), the even and odd tap pairs and the quarter-turn
rotation were written once in the predictor and again in the LMS update.
They are now functions of mlse_pkg, which both units call, and the hardware
stays two instances. The error's conjugate rotation in the LMS update works
at the error's 19-bit width with its sign applied after the step shift, so
it stays in that unit. The specification, section 2.6, says so.

2 Checks on the changed RTL
===========================

The following table gives the checks that ran on the changed RTL, in a build
of its own from commit 6400266 with the flow of that commit.

================================================ =============================================
Check                                            Result
================================================ =============================================
Synthesis warnings SV-276                        none, at both levels (two before)
Synthesized cells, partition                     17,527 (17,617 before)
Synthesized cells, top                           13,177 (13,187 before)
Testbench, sign-off ``bench`` at the top         17 of 17 items pass
sky130 reference, ``make stream-compare``        decision streams identical in all 11 runs
Memory and clock-cell map, ``make remap-check``  30 rows, 213 and 216 instances matched
Equivalence, partition: scan, placed, routed     equivalent, nothing of the reference free
Equivalence, top: scan, placed, routed           equivalent, nothing of the reference free
Old against new RTL, predictor                   equivalent, 577 points
Old against new RTL, LMS update                  equivalent, 1,020 points
Old against new RTL, tap hold buffer             not equivalent, as intended
================================================ =============================================

The old-against-new comparisons were one-off runs of Yosys (read_slang of
each version with the clock gate as a black box, equiv_make, equiv_simple
and equiv_induct with two steps, equiv_status -assert). The tap hold buffer
fails that comparison because the old RTL gives an unknown where a pointer
holds 3 and the new RTL gives slot 0. Induction without a reset does not
exclude that value, so this run shows no more than that the difference
exists. The testbench and the stream comparison cover the reachable
behaviour.

3 Open points
=============

The row tap-hold-index of the pending list is removed. The row
rotation-twice is settled by the shared functions and by the specification's
note on the error's rotation. The layouts of both levels were rebuilt on
this RTL for the closing sign-off, which has its own record.
