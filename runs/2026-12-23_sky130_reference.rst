.. ===========================================================================
.. 2026-12-23_sky130_reference.rst
.. sky130 reference netlist against the IHP netlist
.. ===========================================================================

=====================================================
Run record: sky130 reference against the IHP netlist
=====================================================

1 Purpose
=========

The detector is implemented on IHP SG13G2, and sky130 is kept as a
synthesized reference. The same RTL is built for both kits, with the
memories and clock gates taken from the per-kit wrappers. The sky130 netlist
must map every memory to the 1RW+1R macro ``sky130_sram_1kbyte_1rw1r_32x256_8``
and must give the testbench the same decision stream as the IHP netlist.

2 Runs
======

The whole design, ``mlse_top`` with its four ``mlse_branch`` partitions, was
synthesized flat for each kit from the RTL of commit 3a86cb5, with the 7.30 ns
functional constraints, the technology LEF for wire estimates, and registers
kept with their polarity. The settings that differ between the kits are
given in the following table.

=============== ==================================== ====================================
Setting         sky130                               IHP SG13G2
=============== ==================================== ====================================
cells           sky130_fd_sc_hd, tt_025C_1v80        sg13g2_stdcell, slow 1.08 V 125 C
memories        sky130_sram_1kbyte_1rw1r_32x256_8,   RM_IHPSG13_2P_256x32_c2_bm_bist,
                TT 1.8 V 25 C                        RM_IHPSG13_1P_256x64_c2_bm_bist, slow
clock gate      sky130_fd_sc_hd__sdlclkp_1           sg13g2_slgcp_1
wrappers        ``rtl/sky130``                       ``rtl/ihp``
input driver    sky130_fd_sc_hd__buf_4               sg13g2_buf_4
=============== ==================================== ====================================

The sky130 cells are taken at the typical corner because the memory macro
is characterized there alone, so that the cells and the macros are timed at
one corner. The IHP run uses the slow corner of the rest of the flow.

The testbench then ran at gate level on both netlists, all twelve of its
runs, with the kits' cell and memory models and no delays. A new plusarg
(``+print_decisions``) prints every transferred decision with its index,
and the streams of the two kits were compared decision by decision. The
commands are in tools/ (``make sky130-reference`` runs all of it).

3 Synthesis
===========

Both netlists hold the same 19,909 flip-flops and 194 clock gates. The
sky130 netlist holds 21 macros: 12 for the tap memories, 3 for the sample
buffer and 6 for the survivor memory, two for each 256x64 word. The counts
by kind are given in the following table, with areas in square
micrometres.

============== ========= ============ ========= ============
Kind           sky130    sky130 area  IHP       IHP area
============== ========= ============ ========= ============
logic          39,249    309,190      55,818    569,542
flip-flop      19,909    498,564      19,909    975,574
buffer         291       3,777        1,618     14,742
inverter       3,939     16,398       7,727     44,986
tie            2         8            2         15
clock gate     194       3,641        194       5,984
memory macro   21        4,004,964    18        1,723,541
total          63,605    4,836,542    85,286    3,334,383
============== ========= ============ ========= ============

The summary of the sky130 run reads as follows.

::

   memory macro         21 sky130_sram_1kbyte_1rw1r_32x256_8
   clock gate          194 sky130_fd_sc_hd__sdlclkp_1
   cells 63605
   registers 19909
   area 4836542.282
   worst slack -2.6047

By ideal clocks and wires from fan-out alone, before any repair, the worst
slack is -2.60 ns on sky130 and -2.37 ns on IHP. The estimate of the layout
(wires, clock tree and port buffers) meets 7.30 ns on both, with 0.004 ns
to spare on sky130 and 0.06 ns on IHP. Each synthesis took 5 to 11 s of wall
time on 4 threads. The full reports are ``build/sky130/synth/summary.rpt``
and ``build/sky130/ihp/synth/summary.rpt``.

4 Gate-level runs
=================

Every run passed the bench's own checks on both netlists, and the streams of
the two kits are equal in each run that transfers decisions. The results are
given in the following table. Times are wall-clock seconds of one run,
including the build of the model at the first run of each kit (workload).

============== ========== ============ ============ ===============
Run            Decisions  IHP (s)      sky130 (s)   Streams
============== ========== ============ ============ ===============
workload       370        3.3          2.8          equal
training       204        2.6          1.4          equal
overflow       276        3.9          2.0          equal
backpressure   240        3.4          1.6          equal
registers      0          0.7          0.5          no stream
reset_core     84         1.5          1.2          equal
reset_fe       85         1.8          1.3          equal
reset_fabric   92         1.8          1.3          equal
reset_min      103        2.6          3.6          equal
reset_sweep    144        3.5          3.1          equal
midrun         374        4.0          2.4          equal
frames         114        1.9          1.3          equal
============== ========== ============ ============ ===============

The workload ends on the sky130 netlist as follows, and the comparison
reports the same 370 decisions.

::

   INFO  426718.100 ns: 370 decisions transferred
   BENCH PASS
   streams equal: 370 decisions, build/sky130/ihp/gatesim/workload.log build/sky130/gatesim/workload.log

The stream of the RTL, in the simulator and in Verilator, equals both
netlists' streams in the workload, and the bench still passes on the RTL
with and without the new plusarg.

5 Checks of the checks
======================

Both scripts were shown to fail on bad inputs, and the following table
lists the cases. The cases under ``tests/cases`` are kept and must fail.

============================== ==============================================
Input                          Outcome
============================== ==============================================
``streams_changed``            fails: decision 17 is 3b4 against 3b5
``streams_cut``                fails: the run did not finish, 24 against 16
``remap_broken``               fails with 23 faults: 16 decision queue gates
                               match no row, 6 sky130 survivor halves match
                               no row, and the survivor row has no sky130
                               instance
sky130 netlist with the        the bench fails with 171 errors, and the
``dec_data[0]`` register       comparison finds 171 differing decisions
clocked ungated and its D pin
tied to 0
IHP netlist with one BIST      the map check fails on that pin
enable joined to a live net
============================== ==============================================

The last two were scratch copies of the netlists in ``build/sky130/mutant``
and are not kept. The first shows that the gate-level runs really exercise
the netlist, which was in doubt because a run of 63,605 cells over 426 us
of simulated time takes under three seconds.

6 Findings and what was not checked
===================================

Synthesis warned on both kits that the tap hold buffer can read its group
and entry arrays past their ends, where the simulation gives x and the
netlist any value. No run showed an effect, and both kits' streams agree,
but the RTL reads should be bounded. On IHP alone it also warned that a
choice in front of the first register of a possible synchronizer is built
of gates and may glitch when its select and an input change together. The
register was not identified, and the crossing check at sign-off should look
at it.

The IHP library marks ``sg13g2_slgcp_1`` as not to be used, so every clock
gate of the IHP netlist draws a warning. The gates are instantiated by the
wrapper and kept.

The IHP runs keep the cells' specify blocks, because the kit's clock gate
and flip-flops take their inputs through the delayed copies that the
timing checks drive. A trial workload run without them also passed in the
simulator, so no behavioural stand-in for the clock gate was needed.

The following were not checked.

- Timing of the sky130 netlist at any corner other than typical, and any
  sky130 layout.
- Gate-level timing on either kit. The runs have no delays, so they check
  function only.
- Equivalence of either whole netlist to the RTL. Synthesis proved its own
  steps, and the stream comparison covers the bench's stimulus only.
- The registers run, which transfers no decision and so has no stream.
