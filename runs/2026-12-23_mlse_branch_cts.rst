.. ===========================================================================
.. 2026-12-23_mlse_branch_cts.rst
.. Clock tree and early memory clocks of the partition
.. ===========================================================================

=================================================
Run record: clock tree of the branch partition
=================================================

1 Run
=====

The placed partition of commit 006698c was given its clock tree, the three
tap memories their own clock branches, and setup and hold were repaired at
the slow and fast corners together (``make mlse_branch-cts``). Timing below
is on placement estimates with propagated clocks. The stage took 15 s of
tool time on 4 threads.

2 Tree
======

The tree was built with clusters of at most 8 sinks, since the cells'
fanout limit of 8 holds on clock nets too, and a skew bound of 0.20 ns.
The macros' clock pins (A_CLK, B_CLK) were taken off the clock before the
tree and fed after it by a chain of ``sg13g2_buf_8`` from the clock port,
one buffer at a time, until each memory's clock arrived 0.5 ns before the
registers' mean. A first try with a buffer distance of 160 um had made a
tree 18 to 22 levels deep with 1,072 buffers and 1.85 ns of latency, so the
distance was left to the tree builder.

The following table gives the tree that was kept.

========================== ==========================================
Figure                     Value
========================== ==========================================
Sinks                      3,678
Buffers                    641, depth 7 to 8
Latency, slow, estimated   1.315 to 1.394 ns
Skew of the tree           79 ps, slew at registers 98 ps at most
Memory branches            4, 6 and 5 stages, 0.81 to 0.85 ns
Hold buffers               75 (margin 0.10 ns)
========================== ==========================================

3 Timing
========

The following table compares the placed partition with the partition after
the tree and repair.

=================== ================= =================
Figure              6_place           7_cts
=================== ================= =================
Setup WNS           +0.370 ns         +0.274 ns
Setup TNS           0                 0
Hold WNS            -0.59 ns          +0.10 ns
Design area         691,493 um2       705,098 um2
=================== ================= =================

Before the tree the tap memories' write data missed hold by 0.59 ns. With
the memories' clocks ahead, 22 buffers closed those pins and 53 more the
margin elsewhere, mostly the port input registers.

4 Unchecked
===========

The memory branches were cut on estimated wires. Their lead on extracted
wires is set again after routing (see the record of the routed repair).
