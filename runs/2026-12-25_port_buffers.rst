.. ===========================================================================
.. 2026-12-25_port_buffers.rst
.. Port buffers, clock roots and spares ready for a fix
.. ===========================================================================

======================================================================
Run record: port buffers, first clock buffers and spare flip-flops
======================================================================

Release 1.4 (85e313e) passed the sign-off command at all four levels, but
two own checks of ``make signoff`` failed: ``make clock-slew`` at the
four-lane top's core clock port (0.254 ns against 0.25 ns) and ``make
views-top`` at both grades (the partitions' reset input 15 to 18 ps worse
through the Liberty views than flat, against 10 ps). The eight-lane top had
lost setup slack on the fabric clock, the four-lane top's hold at the front
end's memories was 0.019 ns, the layout tool's crosstalk estimate named
reset nets at every level, and a register added by a fix had neither reset
nor scan at hand. This record gives the causes and fixes, and the layouts
of both levels of both grades laid out again with them. The RTL is that of
release 1.2.

Before is the clean build of 85e313e (Run record: release 1.4). After is
the working build of the flow at 7a5d944 with the edge-fed feed points of
the next commit, judged by whole sign-off runs of all four levels with
``--record`` (SIGNOFF PASS at each: 30 checks at the partitions and 31 at
the tops, the record check not applying to a recording run). The own checks
of ``make signoff`` (``make -k own-checks`` at each grade) all passed. The
figures come from ``make recovery-table RECOVERY_BEFORE=...``, ``make
clock-report``, ``make clock-slew``, ``make views-top``, ``make
flat-timing``, ``make crosstalk-table``, ``make tree-depth``, ``make
spare-check``, ``make edge-ir``, the layout reports named in each section
and the sign-off runs.

1 Port nets
===========

In 1.4 the partition's ``rst_n`` pin drove the reset tree's root directly,
over about 1,130 um of wire to the middle of the partition, and
``scan_en`` its root over 1,180 um. A Liberty view lumps a port's net at the
pin, so the view read the reset input 15 to 18 ps worse than flat timing.
At the top every north input ran about 770 um down the north channel to a
buffer at its foot, since the channel held no cells, and the core clock's
port net reached the tree's root and the memories' shared buffer there at
0.254 ns at the slow corner.

Every input whose net reaches reset or scan enable pins, or a load more
than 200 um from its pin, now has its buffer at the pin, and each clock
port drives one first clock buffer at its pin, ahead of the whole tree
(specification, section 5.7). The layout finds these ports from the
constraints' clocks and from the pins that each net reaches. Port buffers
are sized for 0.25 ns at the far end of their net, and first clock buffers
for the tree's own 0.18 ns. The top's north channel is now a soft blockage,
which keeps the placer's logic out but lets the pin buffers stand at its
top. The following table gives the port buffers of each level
(``reports/pin_buffers.txt``, ``reports/memory_clocks.txt``).

=================================== ========== ========== ========== ==========
Port buffers                        Partition  Top        Partition  Top
                                    4 lanes    4 lanes    8 lanes    8 lanes
=================================== ========== ========== ========== ==========
Inputs into reset or scan enable    2          4          2          4
Other inputs at the pin             54         60         67         60
Outputs beside their driver         8          50         9          50
First clock buffers, sg13g2_buf_4   1          3          1          3
=================================== ========== ========== ========== ==========

``make views-top`` now finds every path across the partitions within 1 ps
of flat timing at both grades and both corners (32 paths each, tolerance
10 ps). ``make clock-slew`` passes at both grades, every corner and every
mode. The worst clock-path slews at the slow corner are given in the
following table, the same in ``func``, ``shift`` and ``capture``.

================ ============================ ===================================
Clock            lanes4                       lanes8
================ ============================ ===================================
top ``clk``      0.208 ns, clk_memory_8_1/A   0.235 ns, clk_memory_4_1/A
top ``fe_clk``   0.161 ns                     0.147 ns
top ``hclk``     0.159 ns                     0.156 ns
partition clk    0.182 ns                     0.165 ns
================ ============================ ===================================

The first clock buffers take the chip's net to 11 fF at the top's ``clk``
pin (133 fF in 1.4, slow Liberty view) and keep 0.044 ns at the buffer's
input. The trees and first buffers are built to 0.18 ns on the router's
estimate, 0.07 ns under the limit. On sign-off's extraction the worst pins
are the inputs of the memory branches' second stage, at the end of their
first 900 um hop. Over 0.18 ns at the slow corner lie 7 pins of the
four-lane top and 2 of its partition, 8 of the eight-lane top and none of
its partition, by up to 55 ps, and all under 0.25 ns, the eight-lane top by
15 ps.

Two side effects were found and cured in the same layouts. With the
north channel closed, the repair's repeaters on its long wires could stand
only at its two ends, so its chains ran up and down the channel up to three
times (the four-lane top's ``rst_n`` passed it three times on its way to
the band). The output buffers stood by their pins and were kept from every
repair at ``sg13g2_buf_1``, so the wire from the band to the north pins hung
on chains of weak repeaters. Outputs whose driver stands over 200 um away
now have their buffer beside the driver, with the placer's repeater chain
ahead of it removed, and the buffer is sized for the wire.

2 Eight-lane top timing
=======================

The worst setup paths of the eight-lane top's core and fabric clocks are
given in the following table, from sign-off's setup reports and the flat
timing of ``make flat-timing``.

======= ========= ========================================================== ============
Clock   Release   Worst path at sign-off                                     Slack, ns
======= ========= ========================================================== ============
hclk    1.3       u_ahb_regs.index_q[4] to ahb_rdata[24]                     +0.450
hclk    1.4       u_config_cdc.request to ahb_readyout                       +0.103
hclk    1.5       u_ahb_regs.index_q[4] to ahb_rdata[24]                     +1.221
clk     1.3       u_sequencer.depth[2] to u_sequencer.sym_known[1]           +0.584
clk     1.4       u_sequencer.cmd_page to u_acs.pm_read[1]                   +0.660
clk     1.5       u_sequencer.depth[0] to u_sequencer.inflight[2]            +0.480
======= ========= ========================================================== ============

Flat timing gave the fabric clock +0.397 ns (1.3), +0.040 ns (1.4) and
+1.160 ns (1.5), each on the output ports, and the core clock +0.549,
+0.646 and +0.481 ns.

The fabric clock's worst paths in 1.3 and 1.4 both end on the north edge's
AHB-Lite outputs. Their output buffers were ``sg13g2_buf_1``, placed at the
foot of the north channel and kept from every repair, and drove the
770 um to the pins: 0.83 ns with 1.0 ns of slew in 1.3 and 0.60 ns in 1.4.
In 1.4 the logic ahead of ``ahb_readyout`` stood 300 um further west, and
the repair's repeaters on that net were legalized in the wrong order, so
the path ran 300 um east, west and east again behind an ``sg13g2_nand3_1``
that drove 89 fF with 1.2 ns of slew (1.03 ns). The spare clusters, the
rebuilt reset trees, the pins placed from the start view and the shared
first clock buffer were not on these paths. The output buffers now stand by
their drivers and are sized for the wire (section 1), which gives the
fabric clock +1.22 ns.

The core clock's worst path in 1.5 crosses the band between the
sequencer's registers on five nets of 0.09 to 0.18 pF. The first layout of
this release met it by +0.19 ns, behind max_length repeaters of the
smallest drive with slews up to 0.66 ns, which the repair had left on a
path that met. Every repeater now takes the drive that keeps 0.30 ns at
its loads, and the top's setup repair aims at 0.6 ns with 10% of area
allowed for 1% of the period, which took it to +0.48 ns. The repair then
stopped where its further steps gained less than they cost, so the core
clock stays 0.10 ns under 1.3's slack on this path. Both levels' fabric
and core clocks meet.

3 Memory clock branches
=======================

The routed stage in 1.4 priced a missing stage of a memory branch at the
branch's mean stage delay, 0.11 to 0.22 ns, where a stage added beside the
memory gives about 0.095 ns, and did not read the leads again after the
change. The top's core-clock memories therefore kept leads of up to 0.82
and 0.90 ns. It now prices a stage by the last stage's own delay, reads the
leads on the extracted change and takes a second round: on the four-lane
top the first round added 2 to 5 stages a branch and the second none. The
``fe_clk`` memories of the top, the sample buffer's write side, aim at
0.75 ns instead of 0.50 ns (specification, section 6). Their hold at the
fast corner was 0.019 to 0.051 ns behind 33 hold buffers in 1.4, and is now
0.075 to 0.155 ns behind 6 (four lanes) and 0.082 to 0.399 ns behind none
(eight lanes). The top's worst hold at sign-off is now +0.030 ns (four
lanes) and +0.023 ns (eight lanes), above the flow's margin of 0.02 ns. The
following table gives the leads at the slow corner on sign-off's
extraction (``make clock-report``).

===================================== ======= ================ ================ =====
Memories                              Clock   lanes4           lanes8           Aim
===================================== ======= ================ ================ =====
tap memories, 3 per partition         clk     0.47 to 0.59 ns  0.45 to 0.57 ns  0.50
survivor and sample buffer read side  clk     0.46 to 0.60 ns  0.48 to 0.56 ns  0.50
sample buffer write side              fe_clk  0.73 to 0.74 ns  0.69 to 0.74 ns  0.75
===================================== ======= ================ ================ =====

The clock report now gives the insertion delay of every memory branch with
its stage counts, and of every register group behind each clock gate, per
clock and level. At the four-lane top's slow corner the core clock reaches
its memories at 1.68 to 1.82 ns through 11 to 13 stages (the first clock
buffer and 10 to 12 branch stages), its ungated registers at 2.19 to
2.32 ns through 15 or 16 stages and its 40 gated groups at group means of
2.17 to 2.32 ns through 15 to 18 stages. ``fe_clk`` reaches its memories at
0.65 ns through 4 or 5 stages and its registers at 1.38 to 1.39 ns behind 6
root delay stages, and ``hclk`` its 15 groups at 1.26 to 1.30 ns. The full
tables of all four levels at both corners are in
``build/checks/clocks/LEVEL.CORNER.rpt`` and
``build/lanes8/checks/clocks/``.

4 Reset nets against crosstalk
==============================

The layout tool's design repair estimates, at every call, which nets ahead
of asynchronous set and reset pins a switching neighbour could flip, counts
them, cures those that it may change with stronger drivers or repeaters,
and names the worst net that it left with the share of the supply by which
it may move. Its help states no threshold for that share, and names only
the worst net of each call. The tools' README gives the messages, and
``make crosstalk-table`` reads them from the stage logs. Sign-off has no
crosstalk analysis, so these figures are the layout tool's estimate alone.
The following table gives the nets left at the last stage that named any,
by release.

=================== ============================ ================================ ===================
Level               1.3                          1.4                              1.5
=================== ============================ ================================ ===================
partition, lanes4   none                         1 at global route, rst_n (0.66)  none at any stage
top, lanes4         2 routed, rst_n (0.65)       7 at global route, hresetn       none at any stage
                                                 (0.77)
partition, lanes8   none                         1 at global route, rst_n (0.67)  none at any stage
top, lanes8         2 routed, rst_n (0.71)       3 routed, hresetn (0.78)         none at any stage
=================== ============================ ================================ ===================

In 1.4 the port nets of ``rst_n`` and ``hresetn`` drove their trees' roots
straight from the pin and were kept from the repair as port nets, and every
tree net was kept from it too. The port buffers of section 1 end the port
nets at the pin, the root's feed is left to the repair, which put 4
``sg13g2_buf_16`` repeaters on the partition's 1,100 um feed, and every
tree net whose pins span more than 200 um now goes back to the repair with
the roots' nets (one tree net of the four-lane top, 265 um at
``sg13g2_buf_2``, was still named at 0.63 with a 400 um bound). The soft
north channel lets the repeaters stand along the top's reset wires.

The cures cost stages and slack. The following table gives the trees of
``make tree-depth`` with the repair's repeaters on them.

============================== ======================= =======================
Tree                           lanes4, 1.4 to 1.5      lanes8, 1.4 to 1.5
============================== ======================= =======================
partition rst_n                532 in 4-7, 580 in 9-14 558 in 5-7, 614 in 8-12
partition scan_en              534 in 4-5, 540 in 5    559 in 5, 566 in 5
top core reset                 694 in 14, 744 in 14-26 750 in 16, 812 in 17-24
top hresetn                    65 in 4-5, 77 in 12-13  65 in 4-5, 84 in 12-17
============================== ======================= =======================

The partition's worst setup slack is now the reset's recovery at
+0.316 ns (four lanes, 1.4: +0.710 ns on a data path) and +0.445 ns (eight
lanes). Of the path, the feed's repeaters take 0.47 ns and three repeaters
on released tree nets 0.55 ns, and the first clock buffer moves the
input's budget, which follows the registers' clock, 0.19 ns later.

5 Spare flip-flops ready for a fix
==================================

The spare clusters now go in before the scan chains are stitched. Each
spare flip-flop takes, before the trees are built, the reset that most of
the 64 nearest registers of its clock use and the scan enable, so both
trees are built with it among their loads and it hangs on a leaf beside
its cluster within the fanout limit of 8 (specification, section 11.3). It
is stitched into a chain of its clock in place order like any register. The
following table gives the result at each level.

================================= ========== ========== ========== ==========
Figure                            Partition  Top        Partition  Top
                                  4 lanes    4 lanes    8 lanes    8 lanes
================================= ========== ========== ========== ==========
Spare flip-flops                  48         36         54         40
On a reset leaf of their domain   48         36         54         40
Of them behind a repair buffer    0          2          1          2
On a scan chain of their clock    48         36         54         40
Chains, flip-flops                465, 466   340, 341;  489        368, 369;
                                             153; 436              153; 434
Hold buffers at their scan input  1          0          1          0
================================= ========== ========== ========== ==========

``make spare-check`` checks every connection on the routed DEF: the reset
leaf, traced through any buffer that a repair put below it, with a register
of the same clock on it and at most 8 loads a net; the scan enable leaf;
and the chain, traced through buffers and pairs of inverters (two links of
the eight-lane partition pass an inverter pair) to a register or a scan
port at both ends. Its cases show a spare flip-flop tied high, on a leaf of
9 loads, on a leaf of another clock, with its scan input tied or its output
open, and on a link through one inverter failing. ``make scan-shift-final``
measured every chain at its listed length at both levels of both grades.

The cost is small. The reset and scan enable trees carry 48 more loads in
the four-lane partition, 1.3% of their loads, for 7 and 6 more tree
buffers. The clusters lost their ``sg13g2_tiehi`` (24 and 18 fewer cells at
four lanes). One hold buffer ends at a spare's scan input in each
partition and none at the tops. The partition's power at the workload is
19.73 mW (1.4: 19.84 mW) and 36.58 mW (36.49 mW), within the layouts'
spread.

6 Before and after
==================

The following tables come from ``make recovery-table
RECOVERY_BEFORE=DIR`` with the clean build of release 1.4 as before and
the working build as after.

The following table gives the placed cells and the main sign-off figures
of both grades.

================================== ================ ================ ================ ================
Figure                             Partition, 4     Top, 4           Partition, 8     Top, 8
================================== ================ ================ ================ ================
placed cells, no fill or diodes    21,776 → 21,964  19,968 → 20,531  24,414 → 24,383  23,112 → 23,201
standard-cell area, um2            421,650 →        489,638 →        456,215 →        541,620 →
                                   425,894          504,392          459,430          554,065
utilization routed, %              52.6 → 52.9      90.9 → 91.1      52.5 → 52.8      91.0 → 91.2
setup slack, func, ns              0.710 → 0.316    0.456 → 0.561    0.647 → 0.445    0.103 → 0.480
hold slack, func, ns               0.054 → 0.055    0.019 → 0.030    0.059 → 0.048    0.065 → 0.023
setup slack, capture, ns           12.914 → 12.415  23.110 → 23.091  12.761 → 12.544  23.024 → 23.084
power, total, mW                   19.84 → 19.73    95.64 → 95.89    36.49 → 36.58    171.66 → 172.44
power, clock network, mW           3.17 → 2.99      4.21 → 4.86      4.03 → 4.08      5.37 → 5.78
static drop, every strap fed, %    0.07 → 0.07      0.12 → 0.13      0.10 → 0.10      0.11 → 0.14
clock skew, ns                     0.163 → 0.204    0.198 → 0.188    0.175 → 0.192    0.181 → 0.148
clock insertion delay, ns          1.452 → 1.599    2.130 → 2.275    1.491 → 1.539    2.289 → 2.552
hold buffers                       93 → 223         171 → 267        160 → 155        626 → 576
port buffers                       175 → 178        186 → 187        240 → 242        187 → 187
input buffers at the pin           0 → 56           0 → 64           0 → 69           0 → 64
first clock buffers                0 → 1            0 → 3            0 → 1            0 → 3
memory lead, clk, ns               0.46 → 0.47 to   0.57 → 0.46 to   0.46 → 0.45 to   0.58 → 0.48 to
                                   0.56 → 0.59      0.82 → 0.60      0.55 → 0.57      0.90 → 0.56
memory lead, fe_clk, ns            no fe_clk        0.53 → 0.73 to   no fe_clk        0.51 → 0.69 to
                                                    0.57 → 0.74                       0.54 → 0.74
reset nets named by the estimate   1 → 0            7 → 0            1 → 0            3 → 0
================================== ================ ================ ================ ================

The whole tables, with every cell class and the shift mode, are in
``build/checks/recovery_table.rst``. The four-lane partition's hold buffers
grew with its skew (0.163 to 0.204 ns), mostly at data inputs of its
flip-flops, and its hold slack stayed at +0.055 ns. The four-lane top's
clock network draws 0.65 mW more, from the memory branches' longer chains
(10 to 12 stages, against 3 to 8 in 1.4). The eight-lane top's partitions
sit behind their clock pins at a mean of 2.34 ns against 2.55 ns at the
top's own registers (1.4: within 0.02 ns), which flat timing and sign-off
both pass. Outlines, pins and pin order are those of release 1.3 at all
four levels (sign-off's frozen check against the committed start views).

7 Change trials
===============

The trials were written again for the new layouts and run at both grades
(``eco/trial_*.eco``). Each clones a register on an ungated clock onto a
spare flip-flop of the same clock on the same reset tree, connecting only
its D and moving the loads nearer the spare onto the net that its Q already
drives to the chain, and gives the far loads of a long net to a spare
``sg13g2_buf_4`` beside its driver. The following table gives the changes
and results of the change stage (``make LEVEL-eco-change``) and of the
proof against the RTL (``make LEVEL-eco-eq``).

================================ ================= ================= ================= =================
Figure                           Partition, 4      Top, 4            Partition, 8      Top, 8
================================ ================= ================= ================= =================
clone, spare                     write_entry[0],   read_row[6],      s1_pred[0],       write_ptr[1],
                                 c12_dff_0, 24 um  c15_dff_0, 12 um  c12_dff_0, 26 um  c12_dff_0, 21 um
loads moved                      2 of 4            2 of 4            2 of 5            3 of 6
buffer, net, loads               c09_buf_0,        c00_buf_0,        c24_buf_1,        c13_buf_1,
                                 3 at 750 um       5 at 405-434 um   3 at 950-1080 um  3 at 376-444 um
cells touched (spares)           7 (2)             9 (2)             7 (2)             8 (2)
nets touched and rerouted        7                 7                 7                 7
other nets rerouted              0                 0                 0                 0
router markers, antenna faults   0, 0              0, 0              0, 0              0, 0
cells added, moved, resized      0                 0                 0                 0
setup, slow, before → after, ns  0.333 → 0.332     0.576 → 0.576     0.465 → 0.465     0.519 → 0.519
hold, fast, before → after, ns   0.052 → 0.052     0.029 → 0.029     0.047 → 0.047     0.022 → 0.022
change stage                     5 s               9 s               6 s               10 s
proof against the RTL            equal, 16 s       equal, 17 s       equal, 33 s       equal, 18 s
================================ ================= ================= ================= =================

The slacks before and after are the change stage's own on the router's
extraction. The trial sign-off runs are given in the release record.

8 Edge-fed drop
===============

``make edge-ir`` ran on the layouts of both grades. Fed only at the
TopMetal2 strap ends on the die edge, and the partitions at their strap
crossings, the static drop is 0.07% in the partition and 0.54% in the top
at four lanes, and 0.10% and 0.68% at eight lanes, against 1.5% a level
(1.3: 0.09% and 0.56%, 0.07% and 0.72%). These figures now stand in the
pending row of the supply sources.

9 Not done
==========

* The north edge's 64 input buffers fill the top 230 um of the north
  channel, so the last of them stand up to 200 um below their pins: the
  slow Liberty view gives ``hresetn`` 41 fF (four lanes) and 70 fF (eight
  lanes), the other reset and clock pins 3 to 37 fF.
* The eight-lane top's core clock is 0.10 ns under 1.3's slack (section 2).
* The memory branches' second-stage inputs lie over the tree's 0.18 ns
  target on sign-off's extraction, by up to 55 ps (section 1).
* The reset trees carry up to 26 stages where the repair's crosstalk cures
  stand, and the partition's recovery slack fell from +0.710 to +0.316 ns
  (section 4). No threshold of the crosstalk estimate is known.
* The change stage's input check accepts a change that moves a flip-flop's
  scan input or scan enable, so a change could cut a chain without a
  refusal, and the proofs hold scan_en at 0. No rule was added.
* Density rules and metal fill were not run, as in 1.4.
