.. ===========================================================================
.. 2026-12-23_placement.rst
.. First placement of both levels
.. ===========================================================================

=========================================
Run record: first placement of both levels
=========================================

1 Run
=====

Both levels were synthesized, floorplanned, given their power grid, scanned,
placed and stitched at commit 5bbf756 with LANES = 4. The partition was
placed alone, and the top with four copies of the partition's view written
from its placed layout (ideal clocks). Timing is the slow corner
(1.08 V, 125 C) with 5% derates and 3% setup uncertainty, estimated
parasitics and ideal clocks, so hold is not yet meaningful.

2 Sizes
=======

The partition's core was derived from its synthesized cell area of
370,555 um2 with every flip-flop counted at its scan twin, a growth of 1.09
for repair, and the three macros (288,800 um2), at 52% utilization:
(370,555 x 1.09 + 288,800) / 0.52 = 1,332,125 um2. An aspect of 2.6 gives
1864.8 x 714.4 um, which makes the top about 2:1 once two partitions, the
30 um channel and the band stand side by side. The band's height of 412 um
follows from the top's own cells at 55% and its six macros with halos.

The following table gives the results.

=================== ======================== ================================
Figure              mlse_branch              mlse_top
=================== ======================== ================================
Synthesized cells   17,617 (3 macros)        13,099 (4 partitions, 6 macros)
Registers           3,678                    5,217 (clk 4,738, fe_clk 49,
                                             hclk 430)
Die                 1873.44 x 721.98 um      3786.72 x 1874.88 um (2.02:1)
Utilization         51.9%                    -
Setup WNS, func     clk +0.370 ns, TNS 0     clk +0.329, fe_clk +3.826,
                                             hclk +0.778 ns
Setup WNS, shift    +12.6 ns                 +22.1 ns
Hold WNS            -0.59 ns (no tree)       -0.84 ns (no tree)
Scan chains         8 of 459 to 460          14 of 338 to 339 (clk), 1 of 49
                                             (fe_clk), 1 of 430 (hclk)
Equivalence         stitched and placed      stitched and placed netlists
                    netlists proved equal    proved equal
=================== ======================== ================================

3 Worst paths
=============

In the partition the worst path runs from the winner input register into
the LMS update's first scaled stage (+0.370 ns, 31 cells), and next from the
tap memory's pin register into the predictor's partial sum (+0.414 ns). At
the top the worst is the fabric reset into its core synchronizer, a crossing
under its bound (+0.329 ns), then the core reset into the survivor memory's
pin registers (+0.401 ns). The compare-select recurrence has +0.892 ns. No
RTL path needed a change at placement.

4 Open
======

Hold is unrepaired. The tap memories' write-data pins miss by 0.59 ns from
their write registers, which the early macro clock and hold buffers must
cover. At the top the sample word went from the port straight to the
sample buffer's write pins, missing hold by 0.84 ns on each of 84 bits
against the port's 0 ns minimum input delay. The sample word is therefore
registered ahead of the macros in the RTL. Static drop and the routability
of the 30 um channel and the north strip were not checked at this stage.
