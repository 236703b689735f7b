.. ===========================================================================
.. 2026-12-23_rtl_freeze.rst
.. RTL freeze after the first full pass
.. ===========================================================================

=======================
Run record: RTL freeze
=======================

1 Freeze
========

The RTL is frozen at commit 1b7abc6, the last change to rtl/. From here on
an RTL change needs a reason from a report, a review finding or a failing
test, and its run record names it.

2 Changes that the runs called for
==================================

The following table lists the RTL changes made after the first synthesis,
with the run that asked for each.

========= ==================================================== ================================
Commit    Change                                               Reason
========= ==================================================== ================================
1483332   LANES set to 4                                       first synthesis: 17,506 cells
                                                               against 19,710 at 8 lanes
1b7abc6   sample word registered ahead of the sample           first placement: hold at the
          buffer's write pins                                  write pins missed by 0.84 ns
========= ==================================================== ================================

3 State at the freeze
=====================

The following table gives the checks that had run on the frozen RTL.

============================== ============================================
Check                          Result
============================== ============================================
Testbench, 12 runs             pass in Verilator and the simulator
Directed runs of the review    3 runs pass, each fails on its planted fault
Coverage                       lines 100%, branches 100%, both levels
Mutants                        26 of 30, 18 of 20 in control logic
Four-state check after reset   no unknown control output, RTL and netlist
sky130 reference stream        identical to IHP in 11 runs
Layout of both levels          routed, equivalence of the routed netlists
                               to the RTL proved
============================== ============================================

4 Known weaknesses left in the RTL
==================================

Two reads in the tap hold buffer can index one slot past the array in
their arithmetic, although the slot pointer never takes that value, so
synthesis warns about them and the equivalence check lets an unknown of
the RTL take any value. The rotation and scaling logic is written twice,
in the predictor and in the LMS update. Neither changes the function, so
neither was changed at the freeze.
