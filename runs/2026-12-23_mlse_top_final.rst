.. ===========================================================================
.. 2026-12-23_mlse_top_final.rst
.. Routed top, its GDS with the partitions, and sign-off checks
.. ===========================================================================

=====================================
Run record: routed top level to GDS
=====================================

1 Run
=====

The top was taken from its placement, with the four partitions as hard
blocks from their routed views, through its clock trees, global and
detailed routing, the routed repair and the final stage, and streamed to
GDS with the partition's GDS merged into each of the four copies
(``make mlse_top-final``). Signals use Metal2 to Metal5. The top's
TopMetal2 straps meet the partitions' TopMetal1 supply pins through a grid
of connections alone. The layout below is that of commit 1056d77. The
stages from placement to GDS take about 50 s of wall time on 4 threads.

2 Clock trees
=============

The three clocks have trees of their own, as in the clock tree record.
The partitions' clock pins are reached early by their views' insertion
delay, so the top's own registers sit at about 1.9 ns.

The following table gives the trees, and the memories' lead on the final
extracted wires at the slow corner. On the routed wires before the routed
repair the memories on clk led by 0.75 to 0.87 ns, and each branch got two
stages more.

======= ======== ========= ========= ================= ==================
Clock   Sinks    Buffers   Depth     Latency, est.     Memory lead, ext.
======= ======== ========= ========= ================= ==================
clk     4,742    977       6 to 15   0.89 to 2.02 ns   0.56 to 0.65 ns
fe_clk  151      31        3 to 5    0.56 to 0.57 ns   0.13 to 0.24 ns
hclk    430      109       7 to 8    1.07 to 1.09 ns   -
======= ======== ========= ========= ================= ==================

3 Routing
=========

Global routing used the partition's layer adjustments, with the channel
between the north partitions kept for the fabric's wires on the upright
layers. It ended with no overflow. 818 gcell edges ran over their reduced
capacity, nearly all in that channel from the north edge down to the band,
and every one of them had free tracks left. The detailed router then left
no marker.

The following table gives the routed top.

======================== ==========================================
Figure                   Value
======================== ==========================================
Global route overflow    0
Router markers           0 (after routing, routed repair and final)
Antenna violations       0 (35 diodes at global route, 13 more and
                         28 nets bridged by the router)
Wire length              2,251,700 um
Hold buffers             183 before routing, 569 in the routed repair
Design area              6,460,711 um2 with the partitions (91%)
Cell area, sign-off      482,020 um2
======================== ==========================================

4 Timing
========

The following table gives the final timing on extracted wires, one corner
to a session, with the partitions timed by their Liberty views.

======= =============== ============ =============== ============
Corner  Setup WNS       Setup TNS    Hold WNS        Hold TNS
======= =============== ============ =============== ============
slow    +0.928 ns       0            +0.279 ns       0
typ     +1.397 ns       0            +0.161 ns       0
fast    +1.745 ns       0            +0.090 ns       0
======= =============== ============ =============== ============

Sign-off found +0.700 ns of setup and +0.111 ns of hold. The routed repair
aimed hold at 0.10 ns with both corners loaded, and the fast corner alone
reads about 0.02 ns worse.

5 Sign-off checks
=================

The following table gives the verdicts of the partial sign-off runs on
this layout.

=============================================== ======================
Checks                                          Verdict
=============================================== ======================
slack, electrical, clocks                       PASS, 48, 19 and 22
routing, antenna, placement, macros, grid       PASS, 6, 1, 3, 15, 7
=============================================== ======================

On the layout of commit c3f2b4c, sdc, constrained and exceptions passed
with the fabric reset's bound, and crossings failed on a name only (see
section 6). The routed netlist was proved equal to the RTL with the
partitions and memories as boxes (``make mlse_top-eq-final``).

6 Unchecked
===========

Flat timing across both levels, DRC and LVS of the merged GDS, static
drop and power were not run on the top. The crossings check fails because
its list of synchronized sources still names the sample buffer's
``write_gray``, which the registered sample word renamed
``written_gray``. No diode was put beside the top's gates that the
partitions drive, which the kit's stricter antenna deck would judge.
