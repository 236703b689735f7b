.. ===========================================================================
.. 2026-12-23_first_synthesis.rst
.. First synthesis of the partition and lane count
.. ===========================================================================

==================================================
Run record: first synthesis of the branch partition
==================================================

1 Purpose
=========

The lane count LANES sets the size of the partition, and the plan fixes it at
the first synthesis: the value of 4 or 8 that brings ``mlse_branch`` nearest
17,000 cells. A count by hand had given 22,000 to 28,000 cells at 8 lanes and
16,000 to 19,000 at 4.

2 Run
=====

The partition RTL of commit cce6355 was synthesized at the IHP slow corner
(1.08 V, 125 C) with the 7.30 ns clock, 3% setup uncertainty and 5% derates,
the technology LEF for wire estimates and registers kept with their polarity.
LANES was set in a scratch copy of the package for the second run. The
commands are in tools/.

3 Results
=========

The following table gives the cell counts of the two runs.

======= ======== ======== ============ ========= ============ =======
LANES   Cells    Logic    Flip-flops   Buffers   Clock gates  Macros
======= ======== ======== ============ ========= ============ =======
8       19,710   15,707   3,842        121       35           3
4       17,506   13,660   3,667        139       35           3
======= ======== ======== ============ ========= ============ =======

At 8 lanes the predictor took about 7,600 cells, the LMS update about 7,100
and the tap hold about 4,900, of which 2,304 are the hold flip-flops. The
estimated timing met 7.30 ns at both widths with every margin near zero,
because the synthesis spends spare time on area. The latest paths were the
shared partial sum into the per-lane error at 8 lanes, and the LMS error
stage at 4 lanes.

4 Decision
==========

LANES is 4. The partition is then 3% over the plan's 17,000 cells, against
16% at 8 lanes. A symbol takes 144 cycles (0.95 Msym/s at 137 MHz), which the
requirements accept. The flip-flop count of 3,667 fits the partition's eight
scan chains of at most 500.

Each of the 96 pin-register outputs drives 25 to 32 loads before repair (the
24 hold entries and the predictor). The layout must keep those registers at
the macro pins and buffer behind them.
