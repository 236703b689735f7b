.. ===========================================================================
.. 2026-12-23_mlse_top_final.rst
.. Routed top, its GDS with the partitions, and sign-off checks
.. ===========================================================================

=====================================
Run record: routed top level to GDS
=====================================

1 Run
=====

The top of commit c3f2b4c, with its clock trees as in the clock tree
record, was routed globally and in detail, repaired on extracted wires and
streamed to GDS with the partition's GDS merged into each of the four
copies (``make mlse_top-final``). Signals use Metal2 to Metal5. The top's
TopMetal2 straps meet the partitions' TopMetal1 supply pins through a grid
of connections alone. Each stage took 2 to 16 s of wall time on 4 threads.

2 Routing
=========

Global routing used the partition's layer adjustments, with the channel
between the north partitions kept for the fabric's wires on the upright
layers. It ended with no overflow. 861 gcell edges ran over their reduced
capacity, nearly all in that channel from the north edge down to the band,
and every one of them had free tracks left. The detailed router then left
no marker.

The following table gives the routed top.

======================== ==========================================
Figure                   Value
======================== ==========================================
Global route overflow    0
Router markers           0 (after routing, ECO and final check)
Antenna violations       0 (27 diodes at global route, 7 more and
                         165 bridges by the router)
Wire length              2,415,400 um
Design area              6,477,548 um2 with the partitions (92%)
Cell area, sign-off      498,860 um2
======================== ==========================================

3 Routed repair
===============

On extracted wires the memories on clk led their registers by 0.79 to
0.86 ns, 0.3 ns more than on estimates, and each got two stages more. The
write side's single stages (lead 0.30 to 0.37 ns) stayed. The repair then
added 673 hold buffers.

The following table gives the level before and after the stage, with both
corners loaded.

=================== ================= =================
Figure              Routed            Repaired
=================== ================= =================
Setup WNS           +0.505 ns         +0.505 ns
Setup TNS           0                 0
Hold WNS            +0.062 ns         +0.110 ns
=================== ================= =================

4 Timing
========

The following table gives the final timing on extracted wires, one corner
to a session, with the partitions timed by their Liberty views.

======= =============== ============ =============== ============
Corner  Setup WNS       Setup TNS    Hold WNS        Hold TNS
======= =============== ============ =============== ============
slow    +0.505 ns       0            +0.244 ns       0
typ     +1.433 ns       0            +0.144 ns       0
fast    +1.772 ns       0            +0.086 ns       0
======= =============== ============ =============== ============

Sign-off found +0.085 ns of setup and +0.106 ns of hold. The fast corner
alone reads hold 0.024 ns worse than with both corners loaded, which the
repair aimed at.

5 Sign-off checks
=================

The following table gives the verdicts of the partial sign-off runs on
this layout.

=============================================== ======================
Checks                                          Verdict
=============================================== ======================
slack, electrical                               PASS, 48 and 19 items
routing, antenna, placement, macros, grid       PASS, 6, 1, 3, 15, 7
clocks, sdc, constrained, exceptions            PASS, 22, 22, 19, 3
=============================================== ======================

The routed netlist was proved equal to the RTL with the partitions and
memories as boxes (``make mlse_top-eq-final``).

6 Unchecked
===========

Flat timing across both levels, DRC and LVS of the merged GDS, static
drop, power and the remaining sign-off checks were not run. No diode was
put beside the top's gates that the partitions drive, which the stricter
antenna deck would judge. The partition's abstract carries antenna values
for its pins, so check_antennas saw the partitions' inputs.
