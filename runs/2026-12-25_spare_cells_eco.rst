.. ===========================================================================
.. 2026-12-25_spare_cells_eco.rst
.. Spare cells, trees and a metal-only change trial
.. ===========================================================================

================================================
Run record: spare cells and metal-only changes
================================================

Release 1.3 (b8aff0b) carried no spare cells, so any fix after the base
masks were ordered needed new base layers. This record gives the spare
cells added to both levels of both grades, the reset and scan enable trees
built anew, the clock trees, the metal-only change stage with its trials,
and the capture mode in the clock-slew and flat-timing checks. Before is
the clean build of b8aff0b (Run record: release 1.3). After is the working
build of the flow at b0a48b4, judged by whole sign-off runs of all four
levels with ``--record``. The figures come from ``make recovery-table
RECOVERY_BEFORE=...``, ``make tree-depth``, ``make spare-check``,
``make clock-slew``, ``make flat-timing``, the change stage's reports and
the sign-off runs named in each section.

1 Spare cells
=============

Each level gets 2% of its synthesized cells as spare cells, in clusters of
15 with their own ties (specification, section 11). The following table
gives the reserve of each level as ``make spare-check`` lists it from the
routed layouts.

================================ ========== ========== ========== ==========
Figure                           Partition  Top        Partition  Top
                                 4 lanes    4 lanes    8 lanes    8 lanes
================================ ========== ========== ========== ==========
Clusters                         24         18         27         20
Amid units, on the lattice       6, 18      8, 10      6, 21      8, 12
Lattice pitch, um                180        260        180        200
Spare cells                      360        270        405        300
Tie cells of the spares          120        90         135        100
Spare flip-flops (clk/fe/h)      48         30/2/4     54         32/2/6
Area with ties, um2              7,882      5,911      8,867      6,568
================================ ========== ========== ========== ==========

By kind, each level holds per cluster 2 inverters, 2 NAND2, 2 NOR2, 1
AOI21, 1 OAI21, 2 multiplexers, 1 XOR2, 2 buffers and 2 scan flip-flops,
so the four-lane partition holds 48 of each doubled kind and 24 of each
single one. Every spare passed ``make spare-check`` at all four levels:
fixed, inputs on their own cluster's ties, flip-flop clocks on a leaf of
their domain's tree, outputs open. The picture of each routed level in
runs/ marks the spare cells in magenta.

The spare cells and their ties take 0.6% of the partition's core at four
lanes and 0.6% at eight: the routed utilization is 52.6% and 52.5% with
them and 52.0% and 51.9% without them, against 52.0% and 51.8% in release
1.3 (floorplan check, ``make recovery-table``).

2 Outline and pins
==================

The spare cells went into the free room of the released outlines. Every
configuration now freezes the outline, pins and pin order against a start
view of release 1.3, cut from its routed DEF by ``scripts/start_view.py``,
and the frozen check passed at all four levels. The first four-lane top
with spare cells failed it: the top is synthesized again whenever the
partition's views change, and the pin placer, reading the new netlist,
moved 189 pins and reordered 171 on the AHB-Lite edge. Both levels now take
their signal pins from the start view (layer, centre and size), and the
partition's layout stayed the same byte for byte with them.

3 Before and after
==================

The following tables come from ``make recovery-table
RECOVERY_BEFORE=DIR`` with the clean build of release 1.3 as before and
this working build as after. The spare cells and their ties are a class of
their own. The top's power holds its partitions at the power of their own
run, so the partitions' rise counts four times in it.

The following table gives the cells of the four-lane grade by origin in the
routed layout of each level, counting the top's own cells and no memories.

======================================================================= ================= ================ ====== =========== ========== ======
Cells                                                                   Partition, before Partition, after Change Top, before Top, after Change
======================================================================= ================= ================ ====== =========== ========== ======
synthesized, in netlist                                                            17,524           17,524      0      13,190     13,186     -4
synthesized, kept in layout                                                        17,096           17,123    +27      13,016     13,021     +5
timing rebuffers, ``rebuffer*``                                                     1,775            1,800    +25       3,225      3,043   -182
gate remaps, ``remap*``                                                                 0                0      0           0          0      0
fanout repair, ``fanout*``                                                            492              233   -259         450        136   -314
slew repair, ``load_slew*``                                                            10                5     -5          90         58    -32
capacitance repair, ``max_cap*``                                                        3                2     -1          82         13    -69
length repair, ``max_length*``                                                          0                0      0          90        107    +17
wire repair, ``wire*``                                                                  0                0      0           0          0      0
load splitting, ``split*``                                                              0                0      0           0          0      0
reset and scan enable trees, ``fanout_tree_*``                                      1,058            1,060     +2       1,534      1,538     +4
hold buffers, ``hold*``                                                                98               93     -5         193        171    -22
tie cells, ``sg13g2_tielo``, ``sg13g2_tiehi``                                         138              138      0         215        215      0
port buffers, ``input*``, ``output*``, ``port*``                                      175              175      0         184        186     +2
clock tree, ``clkbuf*``, ``clkload*``, ``clk_memory_*``, ``clk_root_*``               683              667    -16       1,139      1,120    -19
spare cells and their ties, ``spare_c*``                                                0              480   +480           0        360   +360
placed, without fill or diodes                                                     21,528           21,776   +248      20,218     19,968   -250
antenna diodes, ``ANTENNA_*``, ``port_diode_*``                                       107              107      0          32         27     -5
fill, ``FILLER_*``                                                                 48,495           47,766   -729      28,631     28,343   -288
======================================================================= ================= ================ ====== =========== ========== ======

The following table gives the cells of the eight-lane grade by origin in the
routed layout of each level, counting the top's own cells and no memories.

======================================================================= ================= ================ ====== =========== ========== ======
Cells                                                                   Partition, before Partition, after Change Top, before Top, after Change
======================================================================= ================= ================ ====== =========== ========== ======
synthesized, in netlist                                                            19,752           19,752      0      14,881     14,860    -21
synthesized, kept in layout                                                        19,441           19,387    -54      14,725     14,688    -37
timing rebuffers, ``rebuffer*``                                                     1,729            1,839   +110       3,490      3,734   +244
gate remaps, ``remap*``                                                                 0                0      0           0          0      0
fanout repair, ``fanout*``                                                            487              244   -243         506        163   -343
slew repair, ``load_slew*``                                                            14                3    -11         116        117     +1
capacitance repair, ``max_cap*``                                                        2                8     +6          60         12    -48
length repair, ``max_length*``                                                          0                0      0         101         32    -69
wire repair, ``wire*``                                                                  0                0      0           0          1     +1
load splitting, ``split*``                                                              0                0      0           0          0      0
reset and scan enable trees, ``fanout_tree_*``                                      1,108            1,110     +2       1,642      1,646     +4
hold buffers, ``hold*``                                                               181              160    -21         710        626    -84
tie cells, ``sg13g2_tielo``, ``sg13g2_tiehi``                                         138              138      0         219        220     +1
port buffers, ``input*``, ``output*``, ``port*``                                      240              240      0         185        187     +2
clock tree, ``clkbuf*``, ``clkload*``, ``clk_memory_*``, ``clk_root_*``               700              745    +45       1,262      1,286    +24
spare cells and their ties, ``spare_c*``                                                0              540   +540           0        400   +400
placed, without fill or diodes                                                     24,040           24,414   +374      23,016     23,112    +96
antenna diodes, ``ANTENNA_*``, ``port_diode_*``                                       109              107     -2          36         50    +14
fill, ``FILLER_*``                                                                 52,206           51,358   -848      31,319     31,202   -117
======================================================================= ================= ================ ====== =========== ========== ======

The following table sets the cells of 4 partitions and the top's own, without
fill or antenna diodes when placed, against the requirements' estimate.

========== ======== =================== ================== ============== ============= ======
Grade      Estimate Synthesized, before Synthesized, after Placed, before Placed, after Change
========== ======== =================== ================== ============== ============= ======
four-lane    84,000              83,286             83,282        106,330       107,072   +742
eight-lane   84,000              93,889             93,868        119,176       120,768 +1,592
========== ======== =================== ================== ============== ============= ======

The following table gives the four-lane grade's sign-off figures by their
report key, in which the top's power holds its partitions at the power of
their own run.

================================ ==================================== ================= ================ ====== =========== ========== ======
Figure                           Source                               Partition, before Partition, after Change Top, before Top, after Change
================================ ==================================== ================= ================ ====== =========== ========== ======
standard-cell area, um2          ``cell_area_um2``                              413,963          421,650 +7,687     486,393    489,638 +3,245
die area, um2                    ``die_area_um2``                             1,371,302        1,371,302      0   7,194,849  7,194,849      0
utilization placed, %            floorplan check, ``6_place.def``                  50.8             51.4   +0.6        90.6       90.7   +0.1
utilization routed, %            floorplan check, ``final/final.def``              52.0             52.6   +0.6        90.9       90.9    0.0
utilization placed, no spares, % floorplan check, ``6_place.def``                  50.8             50.8    0.0        90.6       90.6    0.0
utilization routed, no spares, % floorplan check, ``final/final.def``              52.0             52.0    0.0        90.9       90.9    0.0
setup slack, func, ns            worst over the corners                           0.357            0.710 +0.353       0.605      0.456 -0.149
hold slack, func, ns             worst over the corners                           0.053            0.054 +0.001       0.066      0.019 -0.047
setup slack, shift, ns           worst over the corners                          12.456           12.914 +0.458      22.823     23.110 +0.287
hold slack, shift, ns            worst over the corners                           0.053            0.054 +0.001       0.066      0.019 -0.047
setup slack, capture, ns         worst over the corners                          12.456           12.914 +0.458      22.823     23.110 +0.287
hold slack, capture, ns          worst over the corners                           0.053            0.054 +0.001       0.066      0.019 -0.047
setup slack, ns                  ``setup_slack_ns``                               0.357            0.710 +0.353       0.605      0.456 -0.149
hold slack, ns                   ``hold_slack_ns``                                0.053            0.054 +0.001       0.066      0.019 -0.047
power, clock network, mW         ``clock_power_mw``                                2.89             3.17  +0.28        4.25       4.21  -0.04
power, registers, mW             ``sequential_power_mw``                           7.65             7.92  +0.27        8.13       8.34  +0.21
power, logic, mW                 ``combinational_power_mw``                        3.75             3.76  +0.01        2.30       2.17  -0.13
power, memories, mW              ``macro_power_mw``                                4.99             4.99   0.00       78.68      80.92  +2.24
power, total, mW                 ``power_mw``                                     19.28            19.84  +0.56       93.36      95.64  +2.28
power, leakage, mW               ``leakage_power_mw``                             0.006            0.006  0.000       0.007      0.008 +0.001
static drop, %                   ``ir_drop_pct``                                   0.08             0.07  -0.01        0.12       0.12   0.00
clock skew, ns                   ``clock_skew_ns``                                0.146            0.163 +0.017       0.140      0.198 +0.058
clock insertion delay, ns        ``clock_latency_ns``                             1.463            1.452 -0.011       2.011      2.130 +0.119
================================ ==================================== ================= ================ ====== =========== ========== ======

The following table gives the eight-lane grade's sign-off figures by their
report key, in which the top's power holds its partitions at the power of
their own run.

================================ ==================================== ================= ================ ====== =========== ========== ======
Figure                           Source                               Partition, before Partition, after Change Top, before Top, after Change
================================ ==================================== ================= ================ ====== =========== ========== ======
standard-cell area, um2          ``cell_area_um2``                              446,442          456,215 +9,773     538,851    541,620 +2,769
die area, um2                    ``die_area_um2``                             1,439,041        1,439,041      0   7,542,434  7,542,434      0
utilization placed, %            floorplan check, ``6_place.def``                  50.7             51.4   +0.7        90.6       90.7   +0.1
utilization routed, %            floorplan check, ``final/final.def``              51.8             52.5   +0.7        91.0       91.0    0.0
utilization placed, no spares, % floorplan check, ``6_place.def``                  50.7             50.8   +0.1        90.6       90.6    0.0
utilization routed, no spares, % floorplan check, ``final/final.def``              51.8             51.9   +0.1        91.0       90.9   -0.1
setup slack, func, ns            worst over the corners                           0.282            0.647 +0.365       0.450      0.103 -0.347
hold slack, func, ns             worst over the corners                           0.051            0.059 +0.008       0.067      0.065 -0.002
setup slack, shift, ns           worst over the corners                          12.381           12.761 +0.380      23.199     23.024 -0.175
hold slack, shift, ns            worst over the corners                           0.051            0.059 +0.008       0.067      0.065 -0.002
setup slack, capture, ns         worst over the corners                          12.381           12.761 +0.380      23.199     23.024 -0.175
hold slack, capture, ns          worst over the corners                           0.051            0.059 +0.008       0.067      0.065 -0.002
setup slack, ns                  ``setup_slack_ns``                               0.282            0.647 +0.365       0.450      0.103 -0.347
hold slack, ns                   ``hold_slack_ns``                                0.051            0.059 +0.008       0.067      0.065 -0.002
power, clock network, mW         ``clock_power_mw``                                3.62             4.03  +0.41        5.70       5.37  -0.33
power, registers, mW             ``sequential_power_mw``                          11.29            11.63  +0.34       11.83      11.92  +0.09
power, logic, mW                 ``combinational_power_mw``                        5.28             5.37  +0.09        3.80       3.83  +0.03
power, memories, mW              ``macro_power_mw``                               15.46            15.46   0.00      147.20     150.55  +3.35
power, total, mW                 ``power_mw``                                     35.66            36.49  +0.83      168.53     171.66  +3.13
power, leakage, mW               ``leakage_power_mw``                             0.006            0.006  0.000       0.008      0.008  0.000
static drop, %                   ``ir_drop_pct``                                   0.07             0.10  +0.03        0.11       0.11   0.00
clock skew, ns                   ``clock_skew_ns``                                0.241            0.175 -0.066       0.271      0.181 -0.090
clock insertion delay, ns        ``clock_latency_ns``                             1.653            1.491 -0.162       2.320      2.289 -0.031
================================ ==================================== ================= ================ ====== =========== ========== ======

4 Reset and scan enable trees
=============================

The worst path of the four-lane partition in release 1.3 was the reset's
recovery path, through ten buffers. The trees were built to the fanout
limit before placement and kept from the placer, but then handed to the
repairs, and the repair put buffers on them for two reasons. It put
repeaters on every net into reset pins long enough for crosstalk to flip
the register, which no limit of the specification asks for (the layout
tool's warning names such nets), and the placer had taken registers away
from the group that the tree gave them, so leaf nets spanned up to 250 um.
It also buffered the slew of the tree's stages, all of them sg13g2_buf_1.
The repair's 238 fanout buffers on the partition's rst_n tree were
mostly such repeaters, one load each.

The trees are now built again on the placed registers (the first tree only
keeps the placer's timing sane), every stage is sized from the leaves up to
the least drive that holds 0.25 ns at its loads, and the trees are kept
from every later repair but for each root's net, which spans the die and
gets the repair's repeaters against crosstalk. The scan enable's case
analysis kept its nets out of the placement estimate, so the sizing lifts
it first. The following table gives ``make tree-depth`` on the routed
levels, buffers and stages from the root net to the loads.

================================= ======= ==================== ====================
Tree                              Loads   Release 1.3          Release 1.4
================================= ======= ==================== ====================
Four lanes
partition rst_n                   3,678   771 in 3 to 11       532 in 4 to 7
partition scan_en                 3,713   544 in 3 to 5        534 in 4 to 5
top core reset                    4,740   990 in 4 to 20       694 in 14
top front-end reset               149     32 in 2 to 5         25 in 4 to 5
top hresetn                       432     110 in 5 to 13       65 in 4 to 5
top scan_en                       5,378   784 in 4 to 6        772 in 5
Eight lanes
partition rst_n                   3,858   797 in 7 to 13       558 in 5 to 7
partition scan_en                 3,893   573 in 3 to 5        559 in 5
top core reset                    5,123   1,094 in 4 to 23     750 in 16
top front-end reset               149     36 in 2 to 6         25 in 5
top hresetn                       432     98 in 9 to 13        65 in 3 to 5
top scan_en                       5,760   845 in 4 to 7        825 in 5
================================= ======= ==================== ====================

Of release 1.4's buffers, all but a few are the tree's own: 5 repeaters
on the partition's rst_n root net, 1 capacitance buffer on its scan_en,
and at the top 13 (four lanes) and 14 (eight lanes) length and slew
repeaters on the core reset's way to its root.

The top's core reset comes from its synchronizer at the sample buffer's
end of the band and reaches the tree's root in the middle of the die
through a chain of repeaters that the repair adds for the wire's length,
so every load sits at the same depth. The four-lane partition's worst setup
slack, which was the reset's recovery in release 1.3 (+0.357 ns), is now
+0.710 ns on a data path, and its reset recovery paths have +0.815 ns or more.

5 Clock trees
=============

With no skew on purpose, the tree builder does not even out the depth of
gated and free branches. In the eight-lane partition of release 1.3 the
219 ungated registers hang one level higher than the gated branches, and 55
of them arrived 0.15 ns early. In the eight-lane top the late end was the
survivor's pin gate, behind a weak trunk buffer and a five-stage subtree.
The partitions' clock pins at the top lay within 3 ps of each other, and
cluster sizes did not matter. The spread bought no hold buffers: the worst
hold paths were a memory's write data (partition) and a port input (top),
and of the top's 632 hold buffers 548 ended at the partitions' contribution
inputs. A skew target had cost a third more leaf buffers in the trial of
release 1.3, so no target was set again, and the spread stands where it
costs nothing. The spare flip-flops joined the free branch of their
domain.

The four-lane top's core clock reached 0.257 ns at its port's far end,
where each memory branch had its own first buffer, so all branches of a
port now hang behind one sg13g2_buf_4. The following table gives the skew
and insertion delay that sign-off gives, at the slow corner.

================================ ========== ========== ========== ==========
Figure                           Partition  Top        Partition  Top
                                 4 lanes    4 lanes    8 lanes    8 lanes
================================ ========== ========== ========== ==========
Skew, release 1.3, ns            0.146      0.140      0.241      0.271
Skew, release 1.4, ns            0.163      0.198      0.175      0.181
Insertion, release 1.3, ns       1.463      2.011      1.653      2.320
Insertion, release 1.4, ns       1.452      2.130      1.491      2.289
Clock tree cells, release 1.3    683        1,139      700        1,262
Clock tree cells, release 1.4    667        1,120      745        1,286
================================ ========== ========== ========== ==========

The eight-lane spread narrowed from 0.241 and 0.271 ns to 0.175 and
0.181 ns with the new placement, with no skew target and 45 and 24 more
clock cells, of which the spare flip-flops' leaves account for some. Hold
at sign-off is +0.059 ns (eight-lane partition) and +0.065 ns (eight-lane
top). The four-lane top's hold fell from +0.066 to +0.019 ns, at the
sample buffer's memories on the front-end clock, whose branches now hang
behind the shared first buffer. It is met and lies within 1 ps of the
flow's own figure.

6 Metal-only change trials
==========================

``make LEVEL-eco-change ECO=eco/NAME.eco`` applied the trial changes to the
routed four-lane partition and top of this build, each in a folder of its
own. Each clones a register on a spare flip-flop of its clock (same D net,
a reset from the nearest leaf of the same reset tree with room, about half
of its loads) and puts a spare inverter pair on a long net.

=================================== ===================== =====================
Figure                              Partition, 4 lanes    Top, 4 lanes
=================================== ===================== =====================
Cloned register                     u_tap_hold.           u_decision_queue.
                                    s1_group[10]          read_ptr[1]
Spare flip-flop, distance           spare_c03_dff_0,      spare_c11_dff_1,
                                    69 um                 10 um, same leaf
Loads moved to the clone            2 of 3                3 of 6
Inverter pair                       spare_c18_inv_0/1 on  spare_c09_inv_0/1 on
                                    net958, 3 of 5 loads  _01638_, 2 of 3 loads
                                    1,050 um away         280 um away
Cells touched (spares)              8 (3)                 8 (3)
Nets touched, rerouted              10, 9 (sign-off: 10)  10, 10
Tie connections retired             4                     4
Router markers, antenna faults      0, 0                  0, 0
Cells added, removed, moved,        0                     0
resized (sign-off frozen check)
Change stage, whole target          8 s (route 0.8 s)     16 s (route 0.6 s)
Proof against the RTL               equal, 24 s           equal, 10 s
Setup at the edited nets' loads,    +0.880 to +0.243      +0.858 to +0.812
flow, ns
Sign-off setup, before and after    +0.710, +0.264        +0.456, +0.456
Sign-off hold, before and after     +0.054, +0.054        +0.019, +0.019
Trial sign-off (logic, layout,      23 checks PASS,       23 checks PASS,
timing, decks)                      14 min                21 min
Frozen check, DRC, LVS              7 of 7, 0 markers,    7 of 7, 0 markers,
                                    clean                 clean
=================================== ===================== =====================

The partition's setup fell to +0.264 ns on the path through the inverter
pair: two sg13g2_inv_2 now drive the 1,050 um wire that an sg13g2_inv_8
drove. A real fix would take a spare buffer (sg13g2_buf_4) for such a
net.

The trial configurations (``signoff/LEVEL_eco_trial.toml``) freeze the base
layers, placement, clock tree, ports, outline, pins and pin order against
the routed start. Their frozen check gave no cell added, removed, resized
or moved at either level, and sign-off's DRC and LVS passed. The frozen
``logic`` kind is left out: it takes a register cloned on a spare for a
register whose logic changed, so the proof of each variant against the RTL
and sign-off's ``equiv`` stand in for it. The reset leaves next to both
cloned registers held 8 loads, so each clone's reset came 184 um (top) and
233 um (partition) away.

The stage's input check refused each of the 17 committed faulty changes
with its own message, and the proof of a variant with a lone spare
inverter on a net reports the difference (``make eco-cases
eq-eco-cases``).

7 Capture mode
==============

``make clock-slew`` and ``make flat-timing`` now read the capture mode as
well, at both levels of both grades, and each verdict names every level,
corner and mode that it expects and fails on a missing report or clock.
Capture equals func and shift at every pin, since the three modes time the
same trees: the worst clock-path slew is 0.254 ns at the four-lane top (the
core clock port's two loads, over the limit in all three modes, section 8)
and 0.195 ns at the eight-lane top, and 0.159 and 0.185 ns in the
partitions. The flat capture timing gave setup +23.047 ns (four lanes) and
+23.020 ns (eight lanes) at least and hold +0.019 and +0.061 ns, equal to
shift, since the two modes differ only in the value held on scan_en. The
committed cases fail as they must on a capture pin over the limit, a
missing capture report, a capture clock without a limit and a capture
session without one of its clocks (``make clock-slew-cases``).

8 Not done
==========

- ``make clock-slew`` fails at the four-lane top: the core clock's port net,
  which runs about 760 um down the empty channel from the north edge to the
  tree's root and the memories' shared first buffer, reaches 0.254 ns at
  both loads at the slow corner, against 0.25 ns. A buffer for each memory
  branch had given 0.257 ns, and a rule of twice the spacing on the clock
  port nets gave 0.593 ns and was taken back. The eight-lane top reads
  0.195 ns on the same geometry. A first clock buffer at the north edge
  would end it, which needs new layouts of the top.
- ``make views-top``, one of ``make signoff``'s own checks, fails at both
  grades. The partition's input paths read 15 to 18 ps worse through the
  Liberty views than flat, against a tolerance of 10 ps. The worst is the
  top's core reset into the partition's rst_n, whose pin now drives the
  reset tree's root over a long wire, and the view lumps that wire's
  capacitance at the pin. The views are pessimistic there. A port buffer at
  rst_n would end it, which needs new layouts of both levels.
- The spare flip-flops' resets are tied high and the reset leaves near them
  are full, so a register added by a fix takes its reset from the nearest
  leaf with room.
- The top's memories on the core clock now lead its registers by 0.57 to
  0.82 ns (four lanes) and 0.58 to 0.90 ns (eight lanes), against the
  0.50 ns aimed at, since all branches of a port share one first buffer;
  the routed repair asks for more stages on them but its count was not
  checked after the change. Their setup and hold are met.
- The trials ran at four lanes only; the eight-lane targets exist but were
  not run.
- The sign-off command has no crosstalk analysis. The layout tool's
  estimate at the routed repair names nets into reset pins that switching
  neighbours could flip: one in each partition (the rst_n port net, 0.66
  and 0.67 of the supply) and 7 (four lanes) and 4 (eight lanes) in the
  top, the worst the hresetn port net at 0.77 and 0.81, against 2 in the
  four-lane top of release 1.3. The tree nets kept from the repair have no
  repeaters against it, and none of these was analysed further.
