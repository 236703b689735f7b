.. ===========================================================================
.. 2026-12-23_mlse_branch_final.rst
.. Routed partition, its GDS, views and sign-off checks
.. ===========================================================================

==============================================
Run record: routed branch partition to GDS
==============================================

1 Run
=====

The partition of commit c3f2b4c was taken from its clock tree through
global and detailed routing, the routed repair and the final stage, and
streamed to GDS (``make mlse_branch-final``). Its LEF and its Liberty for
the slow, typical and fast corners were then written from the routed
layout, each corner in a session of its own from the functional
constraints without their driving cells (``make views``). The whole flow
from synthesis to GDS took about 30 s of wall time on 4 threads.

2 Routing
=========

Global routing took 0.65 of the Metal2 capacity, 0.50 of Metal3 and 0.15
of Metal4 and Metal5 for the detailed router. It ended with no overflow,
three gcell edges over their reduced capacity with free tracks left. A
diode stands beside each of the 107 signal inputs, because the top's wires
to them are judged against this level's abstract. Fill holds no decap
cells, since those break the kit's Metal1 spacing rule.

The following table gives the routed level.

======================== ==========================================
Figure                   Value
======================== ==========================================
Global route overflow    0
Router markers           0 (after routing, ECO and final check)
Antenna violations       0 (39 nets bridged, 1 diode, by the router)
Wire length              1,349,200 um, Metal2 to Metal5
Design area              709,117 um2 (53% of the core)
Cell area, sign-off      420,320 um2
======================== ==========================================

3 Timing
========

The following table gives the final stage's timing on extracted wires,
one corner to a session, with propagated clocks.

======= =============== ============ =============== ============
Corner  Setup WNS       Setup TNS    Hold WNS        Hold TNS
======= =============== ============ =============== ============
slow    +0.220 ns       0            +0.384 ns       0
typ     +1.256 ns       0            +0.225 ns       0
fast    +1.729 ns       0            +0.130 ns       0
======= =============== ============ =============== ============

Sign-off extracts the slow corner with its wires about 11% heavier, and
found +0.036 ns of setup and +0.127 ns of hold. The worst setup path runs
from the winner input register into the LMS update's first scaled stage,
as at placement.

4 Sign-off checks
=================

The following table gives the verdicts of the partial sign-off runs on
this layout.

=============================================== ======================
Checks                                          Verdict
=============================================== ======================
slack, electrical                               PASS, 42 and 19 items
routing, antenna, placement, macros, grid       PASS, 6, 1, 3, 7, 7
=============================================== ======================

The routed netlist was proved equal to the RTL (``make
mlse_branch-eq-final``), with the 48,411 fill cells left out.

5 Unchecked
===========

DRC and LVS of the GDS, static drop, power, clocks and the remaining
sign-off checks were not run. The GDS has its pins on datatype 2, as the
kit's layer map puts them, and no copy to another datatype was made.
