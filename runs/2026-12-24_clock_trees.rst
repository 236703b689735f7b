.. ===========================================================================
.. 2026-12-24_clock_trees.rst
.. Clock trees of the routed levels, front-end memory lead
.. ===========================================================================

=========================================================
Run record: clock trees and the front-end memory lead
=========================================================

1 Runs
======

The clock trees of both routed levels were measured with the new
``make clock-report``, which runs the clock report in the router on each
level at the slow and the fast corner, one session a corner. It reads the
final database, the level's functional constraints with propagated clocks,
and the sign-off parasitics of that corner where they exist, else the
router's own extraction. Every report names the file that it read.
Arrivals are the mean of the early and late arrival of the rising edge.

The current figures are from the layouts of commit cb60e77, as
``make signoff`` built and signed them off, with the sign-off parasitics
(``make clock-report``). The sign-off layout folders hold the same DEF as
the final folders at both levels. The front-end change was judged on two
builds of the working tree at commit 8c60df9, whose placements were
byte-identical. The baseline was built with ``make mlse_top-final
BUILD=build/hclk/base THREADS=4`` and the change with ``make mlse_top-final
BUILD=build/hclk THREADS=4``. Both were then measured with
``make clock-report`` on the router's extraction.

2 Clock trees of the signed-off layouts
========================================

The following table gives the register trees. Skew is the spread of the
register arrivals, and memories and partitions are left out of it.

=========== ======= ======= ============================== ==============================
Level       Clock   Sinks   Slow: min / mean / max, ns     Fast: min / mean / max, ns
=========== ======= ======= ============================== ==============================
mlse_branch clk     3,678   1.149 / 1.189 / 1.256 (0.107)  0.498 / 0.532 / 0.556 (0.058)
mlse_top    clk     4,738   1.880 / 1.976 / 2.067 (0.187)  0.786 / 0.832 / 0.883 (0.097)
mlse_top    fe_clk  151     0.576 / 0.590 / 0.613 (0.037)  0.242 / 0.252 / 0.257 (0.015)
mlse_top    hclk    430     1.223 / 1.245 / 1.258 (0.035)  0.488 / 0.505 / 0.523 (0.035)
=========== ======= ======= ============================== ==============================

The lead of a memory is the mean register arrival of its clock less the
arrival at its clock pin. The following table gives the leads.

=========== ========================== ============== ==============
Level       Memories                   Lead, slow, ns Lead, fast, ns
=========== ========================== ============== ==============
mlse_branch tap store, A and B on clk  0.543 to 0.636 0.238 to 0.276
mlse_top    six memories, A on clk     0.622 to 0.689 0.230 to 0.265
mlse_top    sample buffer, B on fe_clk 0.096 to 0.229 0.034 to 0.106
=========== ========================== ============== ==============

At the top the four partitions' clock pins are reached within 5 ps of each
other (0.855 to 0.860 ns slow, 0.373 to 0.377 ns fast). With the
partition's own register arrivals behind its pin, the partitions'
registers lie at 2.004 to 2.116 ns slow (mean 2.046 ns) against the top's
own mean of 1.976 ns, and at 0.871 to 0.933 ns fast (mean 0.906 ns) against
0.832 ns.

The following table gives the worst clock-pin slew in ns, slow and fast.
Tree buffers count at their inputs.

=========== ======= =========== =========== =========== =========== ===========
Level       Clock   Registers   Gates       Memories    Partitions  Buffers
=========== ======= =========== =========== =========== =========== ===========
mlse_branch clk     0.072 0.032 0.083 0.035 0.060 0.028 none        0.247 0.153
mlse_top    clk     0.092 0.042 0.106 0.057 0.042 0.017 0.084 0.047 0.296 0.176
mlse_top    fe_clk  0.064 0.029 0.106 0.046 0.049 0.023 none        0.189 0.108
mlse_top    hclk    0.067 0.030 0.092 0.042 none        none        0.195 0.085
=========== ======= =========== =========== =========== =========== ===========

Sign-off limits the slew at the registers' clock pins to 150 ps at the
typical corner only, and no constraint limits clock slew. The worst buffer figures
are at the second stage of a memory branch, which the first stage drives
from the clock port over the long wire. A report run by hand at the typical
corner gave 0.193 ns there in the partition and 0.222 ns at the top, while
register, gate, memory and partition pins stayed at 0.075 ns or less.
Sign-off passed with a clock slew of 60.5 ps at the top, so it reads the
sinks and not these buffer inputs.

3 Front-end memory lead
=======================

The sample buffer's memories are written on fe_clk through port B and read
on clk through port A. The fe_clk register tree is 0.59 ns deep at the slow
corner, and a memory branch of two buffers from the port is 0.36 to 0.49 ns
deep, so those memories led their registers by only 0.10 to 0.23 ns (slow)
and 0.03 to 0.11 ns (fast). The signed-off top carries 72 hold buffers
ahead of their B pins, where the write pins have 0.124 to 0.140 ns of hold
slack at the fast corner and 13.27 to 14.20 ns of setup slack at the slow
corner.

The clock tree stage now delays the root of a listed clock's register tree
(fe_clk at the top, none in the partition). After the memory branches it
puts ``sg13g2_buf_8`` at the clock port, between the port and the tree's
roots (the sample gate and the tree's first buffer), one at a time until the
latest memory of that clock leads by at least memory_lead less half a step
at the slow corner. The earlier memories then get stages beside them as in
the first pass. The stage report of the change gave::

    register tree                                    fe_clk  4 stages, registers at 0.958 ns
    u_sample_buffer.u_sram_high.u_macro              fe_clk  3 stages, 0.414 ns against 0.458
    u_sample_buffer.u_sram_low.u_macro               fe_clk  2 stages, 0.442 ns against 0.458
    u_sample_buffer.u_sram_middle.u_macro            fe_clk  4 stages, 0.497 ns against 0.458

The core's branches and the partition are unchanged. The clk lines of the
stage report are equal in both builds, and the partition's final DEF is
byte-identical. The following table compares the two builds.

=========================================== ==================== ====================
Figure                                      Baseline             Root delay
=========================================== ==================== ====================
fe_clk register mean, slow / fast           0.640 / 0.272 ns     0.978 / 0.419 ns
fe_clk memory lead, slow                    0.117 to 0.243 ns    0.480 to 0.562 ns
fe_clk memory lead, fast                    0.038 to 0.105 ns    0.205 to 0.241 ns
Hold buffers ahead of the B pins            81 (38, 13, 43)      54 (26, 2, 27)
B pin hold slack, fast                      0.140 to 0.151 ns    0.145 to 0.193 ns
B pin setup slack, slow                     13.109 to 14.046 ns  12.500 to 13.582 ns
fe_clk worst clock-pin slew, slow           0.164 ns             0.165 ns
Setup WNS, 6_place / 7_cts / final          0.76 / 1.02 / 1.03   0.76 / 1.02 / 1.04
Hold WNS, 6_place / 7_cts / final           -0.54 / 0.10 / 0.12  -0.54 / 0.10 / 0.12
Hold buffers, whole top                     1,212                1,186
Cells in the final netlist                  21,378               21,215
Design area                                 6,453,399 um2        6,453,371 um2
=========================================== ==================== ====================

Hold buffers are given for the high, low and middle memories in that order.
Address buffers serve all three, so the total counts each buffer once.

The root delay is kept. Its 7 clock buffers took 27 hold buffers off the
write pins and brought the front-end memories to the core's lead at both
corners, with no change to the worst slack of the top. The write pins give
up 0.5 ns of setup slack, which leaves 12.5 ns. The sample gate's clock pin
slew fell from 0.151 to 0.060 ns at the slow corner, since a buffer beside
it now drives it in place of the port. The 54 hold buffers that remain sit
on the high and middle memories. Their hold at the fast corner needs more
than the 0.2 ns of lead, as at the partition's tap memories, which carry 76
hold buffers on their write pins at a lead of 0.24 to 0.28 ns.

4 Check of the report
=====================

The report stops with an error when a figure cannot be measured, which
covers a missing database, parasitics file, constraints file or partition
report, a clock without a register, a cell on a clock net that is neither a
buffer, an inverter nor a clock gate, a register count that differs from
the timer's, and a clock net without parasitics. Run by hand on the top
with the name of a fast-corner parasitics file that does not exist, it
exited with status 1 and wrote no report::

    Error: clock_report.tcl, 14 clock report: build/signoff/mlse_top/parasitics/fast_1p32V_m55C.spef is missing

Run with the name of a missing partition report, it exited with status 1::

    Error: clock_report.tcl, 274 clock report: partition report /tmp/hclk/rep/none.rpt is missing

5 Unchecked
===========

Neither build of the change was signed off, and no flat timing,
equivalence check or scan simulation was run on them. Their figures are on
the router's extraction, not on the sign-off's. The top's stages read the
partition's views from the default build folder whatever the build folder
is, so both tops were laid out against the views of commit cb60e77 and not
against the partitions built beside them. The slew at the typical corner
comes from sessions run by hand, since the make target covers the slow and
fast corners only. The root delay was tried with ``sg13g2_buf_8`` only.
