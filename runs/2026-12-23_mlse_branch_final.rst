.. ===========================================================================
.. 2026-12-23_mlse_branch_final.rst
.. Routed partition, its GDS, views and sign-off checks
.. ===========================================================================

==============================================
Run record: routed branch partition to GDS
==============================================

1 Run
=====

The partition was taken from its placement through the clock tree, global
and detailed routing, the routed repair and the final stage, and streamed
to GDS (``make mlse_branch-final``). Its LEF and its Liberty for the slow,
typical and fast corners were then written from the routed layout, each
corner in a session of its own from the functional constraints without
their driving cells (``make views``). The layout below is that of commit
1056d77, after the changes of the records on the routed repair, the well
markers and the port buffers. The flow from synthesis to GDS takes about
30 s of wall time on 4 threads, and the views 4 s.

2 Routing
=========

Global routing kept 0.65 of the Metal2 capacity, 0.50 of Metal3 and 0.15
of Metal4 and Metal5 for the detailed router, and ended with no overflow.
A diode stands beside each of the 107 signal inputs, for the top's wires
to them. Fill holds no decap cells, since those break the kit's Metal1
spacing rule. Rows stop 4 um short of the memories' sides.

The following table gives the routed level.

======================== ==========================================
Figure                   Value
======================== ==========================================
Clock tree               744 buffers, depth 9 to 10
Memory branches          2, 4 and 3 stages, lead 0.50 to 0.60 ns
Global route overflow    0
Router markers           0 (after routing, routed repair and final)
Antenna violations       0 (49 nets bridged by the router)
Wire length              1,300,700 um, Metal2 to Metal5
Hold buffers             149 before routing, 302 in the routed repair
Design area              705,190 um2 (53% of the core)
======================== ==========================================

3 Timing
========

The following table gives the final stage's timing on extracted wires,
one corner to a session, with propagated clocks.

======= =============== ============ =============== ============
Corner  Setup WNS       Setup TNS    Hold WNS        Hold TNS
======= =============== ============ =============== ============
slow    +0.499 ns       0            +0.381 ns       0
typ     +1.492 ns       0            +0.229 ns       0
fast    +1.874 ns       0            +0.137 ns       0
======= =============== ============ =============== ============

Sign-off extracts the slow corner with its wires about 11% heavier, and
found +0.424 ns of setup and +0.114 ns of hold.

4 Sign-off checks
=================

The following table gives the verdicts of the partial sign-off runs on
this layout.

=============================================== ======================
Checks                                          Verdict
=============================================== ======================
slack, electrical, clocks                       PASS, 42, 19 and 10
routing, antenna, placement, macros, grid       PASS, 6, 1, 3, 7, 7
drc                                             PASS, without density
=============================================== ======================

The routed netlist was proved equal to the RTL (``make
mlse_branch-eq-final``), with the fill cells left out.

5 Unchecked
===========

LVS, static drop and power were run only on the layout of commit
c3f2b4c, in a whole sign-off, where they passed. The GDS has its pins on
datatype 2, as the kit's layer map puts them, and no copy to another
datatype was made.
