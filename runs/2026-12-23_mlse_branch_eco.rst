.. ===========================================================================
.. 2026-12-23_mlse_branch_eco.rst
.. Routed repair of the partition on extracted wires
.. ===========================================================================

=================================================
Run record: routed repair of the branch partition
=================================================

1 Run
=====

The detailed routes of the partition were extracted and the level was
repaired on them in a stage of its own (``make mlse_branch-eco``), at the
slow and fast corners together. The stage first sets each memory branch's
lead on the extracted wires, then repairs setup and hold until hold has
0.10 ns in hand. It took 4 s of tool time.

2 First tries
=============

The first version of the stage reported hold at -0.326 ns into the write
data of tap memory 2, with register clocks at 0.93 ns and the memory's
clock at 0.58 ns, about 30% below the placement estimates. OpenROAD on the
same DEF gave the same numbers. Both sessions had extracted the wires but
never handed them to the timer, which times the layout without wires until
the parasitics are written and read again as SPEF. Timed through a SPEF
file, the routed level met hold with +0.092 ns and its clock latencies lay
within 4% of the estimates.

The same first version repaired with plain ``repair_timing`` inside an
incremental global route. That repair timed the level on estimated wires
and found 7 ends below the margin. After the new routes were extracted,
the session still timed the clock on estimated wires (1.32 ns at the
register of the worst path), so its own figures could not judge the
repair. The stage now extracts through SPEF
(``extract`` in the common script), and the repair on the routed level is
the tool's own routed repair, named in the hook file under tools/, which
extracts, repairs, routes and extracts again in one call.

3 Memory lead
=============

Each branch keeps its first stage. A branch whose lead is off by more than
0.10 ns gains or loses the stages that bring it nearest 0.5 ns, each stage
counted at the branch's own mean delay.

The following table gives the leads at the slow corner on extracted wires.

========== ======== ============ ============= =========
Memory     Stages   Stage delay  Lead, routed  Change
========== ======== ============ ============= =========
tap 0      4        0.159 ns     0.646 ns      +1 stage
tap 1      6        0.123 ns     0.540 ns      none
tap 2      5        0.148 ns     0.540 ns      none
========== ======== ============ ============= =========

4 Results
=========

The following table gives the level before and after the stage, on
extracted wires with both corners loaded.

=================== ================= ================= =================
Figure              Routed            Lead set          Repaired
=================== ================= ================= =================
Setup WNS           +0.221 ns         +0.221 ns         +0.220 ns
Setup TNS           0                 0                 0
Hold WNS            +0.092 ns         +0.059 ns         +0.137 ns
Hold buffers added  -                 -                 572
Router markers      0                 0                 0
=================== ================= ================= =================

An earlier setting aimed hold at 0.15 ns. It took 1,473 buffers and
12,000 um2, against 572 and 4,000 um2 at 0.10 ns, which is the margin that
held into the kit's memories at sign-off before.

5 Unchecked
===========

The leads were not measured again after the change to tap 0.
