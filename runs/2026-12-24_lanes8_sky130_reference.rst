.. ===========================================================================
.. 2026-12-24_lanes8_sky130_reference.rst
.. sky130 reference of the eight-lane grade
.. ===========================================================================

==================================================
Run record: sky130 reference at eight lanes
==================================================

1 Purpose
=========

The eight-lane grade (LANES = 8, SLICES = 1) is built from the same RTL as
the four-lane release, with MLSE_LANES=8. The sky130 reference must hold
for it as it does at four lanes: the sky130 netlist of the whole design
must give the testbench the same decision stream as the IHP netlist, and
every memory and clock-gate instance of both netlists must match the
memory and clock-cell map of the README. The map gave one count per kit,
which held at four lanes only.

2 Runs
======

All runs were made on 4 threads from the RTL of commit 5b1f85d, which the
later commits of this record do not change. The commands are given in the
following table in the order in which they were run.

=============================================================== ===================================================
Command                                                         Outcome
=============================================================== ===================================================
``make lanes8-sky130-reference THREADS=4``, before the change   both syntheses, 24 gate-level runs passed, 11
                                                                streams equal, map check failed (section 5) and
                                                                stopped the run before the cases
``make remap-check check-remap-cases THREADS=4``                both four-lane netlists synthesized again, map
                                                                holds, 3 cases fail as they must
``make sky130-reference THREADS=4``                             24 gate-level runs passed, 11 streams equal, map
                                                                holds, 5 cases fail as they must
``make lanes8-remap-check lanes8-check-remap-cases THREADS=4``  map holds, 3 cases fail as they must
``make lanes8-sky130-reference THREADS=4``                      nothing rebuilt or run again, streams equal, map
                                                                holds, 5 cases fail as they must
=============================================================== ===================================================

The four-lane netlists in ``build/sky130`` dated from before commits
d9e77ab and caa1938, which changed the RTL and the synthesis script, so
make synthesized both again. Both came out byte for byte as before
(sha256 a7eb7472 for sky130 and 202fffd7 for IHP), and the four-lane
gate-level runs were then taken again on them.

3 Synthesis
===========

The settings of both kits are those of the four-lane reference
(runs/2026-12-23_sky130_reference.rst, section 2). The counts by kind of
both grades are given in the following table, with areas in square
micrometres. The four-lane figures are those of the netlists built today,
which differ from the earlier record because the RTL has changed since its
commit 3a86cb5.

============== ============ ============ ============ ============
Kind           sky130, 4    sky130, 8    IHP, 4       IHP, 8
============== ============ ============ ============ ============
logic          38,855       44,103       56,214       65,018
flip-flop      20,011       21,098       20,011       21,098
buffer         367          328          1,243        1,365
inverter       4,112        4,696        8,057        9,008
tie            2            2            2            2
clock gate     195          194          195          194
memory macro   21           21           18           18
total          63,563       70,442       85,740       96,703
area           4,840,131    4,912,581    3,342,225    3,489,610
============== ============ ============ ============ ============

The eight-lane grade adds 1,087 registers, 6,879 cells on sky130 (10.8%)
and 10,963 on IHP (12.8%), and it has one clock gate fewer, because its
compare-select has a single slice. Where the added registers lie was not
broken down. The summary of the eight-lane sky130 run reads as follows.

::

   memory macro         21 sky130_sram_1kbyte_1rw1r_32x256_8
   clock gate          194 sky130_fd_sc_hd__sdlclkp_1
   cells 70442
   registers 21098
   area 4912581.459
   worst slack -2.5997

By ideal clocks and wires from fan-out alone, the worst slack at eight
lanes is -2.60 ns on sky130 and -2.50 ns on IHP, against -2.36 ns and
-2.40 ns at four lanes. The estimate of the layout meets 7.30 ns in both
grades, with 0.08 ns to spare on sky130 and 0.12 ns on IHP at eight lanes
(0.08 ns and 0.09 ns at four). The eight-lane syntheses took 11.6 s
(sky130) and 18.4 s (IHP) of CPU time. The reports are
``build/lanes8/sky130/synth/summary.rpt`` and
``build/lanes8/sky130/ihp/synth/summary.rpt``.

4 Gate-level runs
=================

All twelve runs of the testbench passed on both eight-lane netlists, and
the streams of the two kits are equal in each of the 11 runs that transfer
decisions. The results are given in the following table, with wall-clock
seconds of one run.

============== ========== ============ ============ ===============
Run            Decisions  IHP (s)      sky130 (s)   Streams
============== ========== ============ ============ ===============
workload       370        4.0          1.7          equal
training       204        2.3          1.1          equal
overflow       276        3.2          1.5          equal
backpressure   240        3.3          1.3          equal
registers      0          0.2          0.3          no stream
reset_core     84         2.7          0.9          equal
reset_fe       181        3.7          3.8          equal
reset_fabric   92         2.4          1.3          equal
reset_min      318        5.2          4.3          equal
reset_sweep    288        4.6          2.9          equal
midrun         346        3.9          1.7          equal
frames         234        2.4          1.8          equal
============== ========== ============ ============ ===============

The workload ends on the eight-lane sky130 netlist as follows.

::

   INFO  238898.100 ns: 370 decisions transferred
   BENCH PASS
   streams equal: 370 decisions, build/lanes8/sky130/ihp/gatesim/workload.log build/lanes8/sky130/gatesim/workload.log

The workload ends at 238.9 us of simulated time against 426.7 us at four
lanes, as the shorter symbol period gives. Every run transfers the same
number of decisions in both grades, and the comparison script, run by hand
on the IHP logs of the two grades, found the eight-lane stream equal to the
four-lane stream in all 11 runs. The four-lane runs of the same day passed
as well, and their streams of the two kits are equal in all 11 runs.

5 Memory and clock-cell map
===========================

The first eight-lane run failed the map check on the compare-select's slice
gates, as follows.

::

   ihp: 212 memory and clock-gate instances in build/lanes8/sky130/ihp/synth/netlist.v
   sky130: 215 memory and clock-gate instances in build/lanes8/sky130/synth/netlist.v
   FAIL ihp: row compare-select slice gates has 1 instances, the table gives 2
   FAIL sky130: row compare-select slice gates has 1 instances, the table gives 2
   map does not hold: 2 faults

SLICES is 8 / LANES, so ``u_acs.g_slice[1].u_gate`` exists at four lanes
only, and a table with one count per kit must fail one grade. The map now
gives each row's count on each kit at four and at eight lanes, and the
slice gates have a row per slice, the gate of slice 1 with count 0 at
eight lanes. ``scripts/remap_check.py`` takes the grade's lane count
(``--lanes``) and checks the count columns of that grade. A row without
instances passes only where its count is 0, and every memory and
clock-gate instance must still match exactly one row. The make rules pass
``--lanes $(LANES)``, so ``make remap-check`` and
``make lanes8-remap-check`` each check their own grade. The results before
and after the change are given in the following table.

======= ============== ============== ========================= ==========================
Grade   IHP instances  sky130         One count per kit          Count per grade
======= ============== ============== ========================= ==========================
4 lanes 213            216            holds, 30 rows             holds, 31 rows
8 lanes 212            215            fails, 2 faults            holds, 31 rows, 1 empty
======= ============== ============== ========================= ==========================

Every instance matched exactly one row in both grades, and the four-lane
figures are those of release 1.1. The cases under ``tests/cases`` run
against each grade's netlists and must fail in both. Their outcomes are
given in the following table.

========================= ================================ ================================
Case                      4 lanes                          8 lanes
========================= ================================ ================================
``remap_broken``          fails with 25 faults             fails with 25 faults
``remap_grades_swapped``  fails: slice 1 gate has 1        fails: slice 1 gate has 0
                          instance on each kit, the table  instances on each kit, the table
                          gives 0                          gives 1
``remap_one_count``       fails: no column                 fails: no column
                          ``ihp at 4 lanes``               ``ihp at 8 lanes``
========================= ================================ ================================

``remap_broken`` took the new columns and keeps its faults: in each grade
the 8 decision queue entry gates and the sample word gate of each kit
match no row, the 6 sky130 survivor halves match no row, and the survivor
row has no sky130 instance. ``remap_grades_swapped`` gives each grade the
other grade's count for the slice 1 gate, and ``remap_one_count`` is the
table of release 1.1. The two stream cases failed as they must in both
grades.

6 Findings and what was not checked
===================================

Synthesis gave the same warnings at eight lanes as at four. On both kits
the tap hold's ``armed`` flag has a start value, which the cells do not
hold. On IHP alone, a choice in front of the first register of a possible
synchronizer is built of gates, and every clock gate is a cell that the
library marks as not to be used, as the four-lane record explains.

The following were not checked.

- The eight-lane stream against the four-lane stream has no make target,
  and the comparison of section 4 was run by hand.
- Timing of either eight-lane netlist beyond the synthesis estimate, any
  sky130 corner other than typical, and gate-level timing. The runs have
  no delays.
- Equivalence of either whole eight-lane netlist to the RTL.
- The registers run, which transfers no decision and so has no stream.
- No case fails in one grade alone. Every case must fail in both, so a
  case of that kind would need its own rule.
