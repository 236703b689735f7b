.. ===========================================================================
.. 2026-12-23_flat_timing.rst
.. Flat timing and scan shift of the placed levels
.. ===========================================================================

=====================================================
Run record: flat timing and scan shift, placed levels
=====================================================

1 Purpose
=========

The top is timed at its own level against the partition's Liberty view,
which leaves out every path inside the four partitions and the partition's
share of every path that crosses a partition boundary. These runs time the
top and its four partition instances flat, in both modes at the slow and
the fast corner, and shift a pattern through all 48 scan chains of the top
and the 8 chains of the partition.

2 Inputs
========

The routed layouts did not exist yet, so every figure below rests on the
placed layouts (``6_place``) of both levels as built before the sample
buffer's write pins were registered. Their parasitics are estimates from
the placement with the platform's layer values, and the clocks are ideal,
because the placed levels have no clock tree and no hold repair. The
following table gives the inputs of each check.

================ ============================== ================================
Check            Netlists                       Parasitics and clocks
================ ============================== ================================
flat timing      ``6_place.v`` of both levels   estimated from placement, one
                                                SPEF per level, ideal clocks
scan shift       ``5_stitch.v`` and             none, zero-delay cell models
                 ``6_place.v`` of both levels
================ ============================== ================================

The flat design holds 106,022 cells. Each of the four layout sessions took
about 2 s, and ``make flat-timing`` took 7.5 s with the parasitics written
afresh.

3 Flat timing
=============

3.1 Slack by clock
------------------

The following table gives the worst and total negative slack by capture
clock. Every figure rests on placed estimates with ideal clocks.

====== ====== ======= ========== ========== ======== ========== ========== ========
Corner Mode   Clock   Setup WNS  Setup TNS  Failing  Hold WNS   Hold TNS   Failing
====== ====== ======= ========== ========== ======== ========== ========== ========
slow   func   clk     0.329      0.000      0        -0.593     -66.281    195
slow   func   fe_clk  3.826      0.000      0        -0.839     -25.089    55
slow   func   hclk    0.778      0.000      0        0.483      0.000      0
slow   shift  clk     22.556     0.000      0        -0.594     -66.301    195
slow   shift  fe_clk  22.073     0.000      0        -0.839     -25.089    55
slow   shift  hclk    24.645     0.000      0        0.483      0.000      0
fast   func   clk     1.365      0.000      0        -0.241     -27.189    207
fast   func   fe_clk  5.742      0.000      0        -0.347     -9.737     53
fast   func   hclk    2.951      0.000      0        0.170      0.000      0
fast   shift  clk     24.779     0.000      0        -0.241     -27.185    207
fast   shift  fe_clk  24.706     0.000      0        -0.347     -9.737     53
fast   shift  hclk    25.745     0.000      0        0.170      0.000      0
====== ====== ======= ========== ========== ======== ========== ========== ========

Setup is met everywhere. The worst setup path flat (0.329 ns, slow, func)
is the top's own bound into the fabric reset synchronizer, and the worst
inside a partition is 0.37 ns (``u_lms.l1_scaled[94]``), the same figures
that each level reports alone. No crossing path is worse than either.

3.2 Hold failures
-----------------

Every failing hold endpoint is a memory pin. The following table counts
them at the slow corner in the functional mode.

=================================================== ========= =========
Pins                                                Endpoints Worst, ns
=================================================== ========= =========
tap memories, ``B_DIN``, four partitions            184       -0.593
tap memories, ``B_ADDR``, four partitions           8
sample buffer, ``B_DIN`` (fe_clk)                   55        -0.839
sample buffer, ``A_ADDR``                           3
=================================================== ========= =========

The memories need 0.85 ns address hold and 1.0 ns data hold at the slow
corner. The layout meets them by clocking the macros about 0.5 ns ahead
of their registers and by hold repair after the clock tree, and the placed
levels have neither. The same endpoints fail in each level's own placed
report (-0.59 ns in the partition, -0.84 ns in the top), so the flat view
adds no hold failure. The check fails on them, as it must, until the
routed layouts are timed.

3.3 Paths across partition boundaries
-------------------------------------

The following table gives the worst path through the inputs and through
the outputs of each instance, in the functional mode.

========= ========= ======= ======= ======= ======= ===================================
Instance  Direction Setup,  Hold,   Setup,  Hold,   Worst setup path, slow
                    slow    slow    fast    fast
========= ========= ======= ======= ======= ======= ===================================
u_branch0 inputs    1.789   0.848   3.341   0.325   core reset synchronizer to a clear
u_branch0 outputs   1.174   0.655   2.978   0.240   tap read register to ``scan_out``
u_branch1 inputs    1.464   1.097   3.125   0.443   ``scan_in[13]`` to a chain
u_branch1 outputs   1.522   0.645   3.177   0.236   tap read register to ``scan_out``
u_branch2 inputs    1.322   0.842   3.370   0.319   core reset synchronizer to a clear
u_branch2 outputs   0.647   0.640   2.870   0.234   tap read register to ``scan_out[17]``
u_branch3 inputs    1.364   0.902   3.117   0.353   ``scan_in[27]`` to a chain
u_branch3 outputs   1.491   0.661   3.225   0.242   tap read register to ``scan_out``
========= ========= ======= ======= ======= ======= ===================================

The tightest crossing is the last flip-flop of a partition chain to the
top's ``scan_out`` port, timed in the functional mode against the scan
port budget of 30% of the period. Its 4.24 ns path spends 2.4 ns in the
top's buffer chain to the east edge. The closest hold crossing is the
contribution bus into the combiner, 0.234 ns at the fast corner with ideal
clocks, which the skew between the partitions' trees and the top's tree
will eat into once the clocks are propagated.

4 Scan shift
============

The bench holds ``scan_en`` and ``test_mode`` at 1, drives the 40 ns shift
clock into ``clk``, ``fe_clk`` and ``hclk``, flushes every chain with 1,000
zeros and then shifts a 64-bit pattern of its own into each chain. The
following table compares the measured lengths with the chain lists of the
stitching step.

================== ======== =================== =================== ========
Chains             Clock    Listed              Measured            Faults
================== ======== =================== =================== ========
partition 0 to 7   clk      459 or 460          459 or 460, equal   0
top 0 to 31        clk      partition's list    equal               0
top 32 to 45       clk      338 or 339          338 or 339, equal   0
top 46             fe_clk   49                  49                  0
top 47             hclk     430                 430                 0
================== ======== =================== =================== ========

Every chain delivered its pattern with no unknown sample and no differing
bit, on the stitched and on the placed netlists of both levels. With the
201st flip-flop of the partition's chain 3 bypassed in a copy of the
netlist, the same run measured 459 against 460 listed and failed with
``chain 3: too short by 1``. An open scan input in the same place gave
1,000 unknown samples on that chain and failed as well.

5 Not checked
=============

The following were not checked by these runs.

* Extracted parasitics and propagated clocks. The checks take the routed
  netlists (``final/final.v``) and the sign-off parasitics of both levels
  by themselves once all of them exist, and the figures above must then be
  taken again.
* The typical corner.
* Races in the clock trees during shift. The kit's cell models carry zero
  delays, so a routed netlist whose trees differ in depth can shift wrongly
  in simulation where the silicon would not. A chain found one too short
  there must be checked with delays annotated before it is taken as a
  fault.
* With propagated clocks, the constraints' port budgets count from the mean
  arrival over the registers of all five instances, where the top's own
  sign-off counts its own registers only.
