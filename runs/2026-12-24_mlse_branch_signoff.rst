.. ===========================================================================
.. 2026-12-24_mlse_branch_signoff.rst
.. Whole sign-off of the branch partition
.. ===========================================================================

==============================================
Run record: sign-off of the branch partition
==============================================

1 Runs
======

Two whole sign-off runs were made of ``mlse_branch``. The first, on the
layout of commit c3f2b4c, failed three checks. The second, on the layout of
commit 7c236b3, passed every check.

2 First run
===========

The first run failed structure, drc and record. The report gave these
lines::

    fail unread_input: 1 unread inputs not listed ... : test_mode
    fail rule/NBL.c: 13 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um' at (932.34, 612.36) ...
    fail rule/NBL.d: 55 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um' ...
    fail rule/NW.b1: 114 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...
    error run: runs/signoff.csv has no row for mlse_branch

The partition takes its reset already synchronized, so test_mode has no
function inside it. It is listed as an allowed unread input with that
reason. The well markers stood at the right-hand sides of the tap memories
(x = 932.34 and 1645.13 um), where standard-cell rows ran up to the macro's
buried n-layer. The rows now stop 4 um short of every memory's side, at
both levels. The record check needs a first run with the figures recorded.

3 Second run
============

The second run gave SIGNOFF PASS with 28 checks passed and frozen,
rebuilt, levels, goals, faults and record not applicable. It took 10 min 16 s
on 10 cores, of which the DRC deck took 614 s. Its figures were recorded in
runs/signoff.csv.

The following table gives its main figures.

====================== ===========================
Figure                 Value
====================== ===========================
Setup slack            +0.424 ns
Hold slack             +0.114 ns
Synthesized cells      17,614
Cell area              416,390 um2
Core area              1,332,250 um2
Power (workload)       19.26 mW
Wire length            1,300,730 um
Symbol period          144 cycles at 4 lanes
====================== ===========================

The DRC deck ran without density, which the tool leaves out of a block run.
