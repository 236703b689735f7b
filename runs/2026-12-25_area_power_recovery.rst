.. ===========================================================================
.. 2026-12-25_area_power_recovery.rst
.. Cells that layout adds, by cause, before and after
.. ===========================================================================

=============================================
Run record: area and power recovery
=============================================

Release 1.2 (b73043d) signed off both grades, but layout added a third to
the synthesized cells. This record traces each class of added cell to its
cause, gives the change made for it, and compares both grades before and
after. Before is the clean build of b73043d (Run record: release 1.2).
After is the working build of the flow at 9c6144c, judged by whole sign-off
runs of all four levels with ``--record``. The later changes of the flow up
to the release leave its routed DEFs and netlists the same, byte for byte.
The figures come from ``make recovery-table
RECOVERY_BEFORE=...``, ``make correlate``, ``scripts/hold_buffers.py`` and
the stage logs named in each section.

1 Correlation
=============

The flow of release 1.2 repaired on the router's own extraction, which
differs from sign-off's in two ways. It took the cut resistance of Via1 to
TopVia2 at a tenth of the technology LEF's, which left the total wire
resistance of the routed partition at 23% of sign-off's. It also read the
extraction at nominal capacitance at every corner, where sign-off scales it
by 1.12 at the slow corner and 0.88 at the fast one. On the same routed
partition the router's extraction with the LEF's cut resistances reads
3.2% more capacitance than sign-off's in total, 3.1% at the median net, and
0.4% less resistance.

The flow now sets the LEF's cut resistances before each extraction, and
each corner reads the extraction with sign-off's factor over 1.032 (1.085
slow, 0.853 fast, 0.969 typical) by the capacitance unit of its SPEF. The
estimates of placement and global routing take sign-off's factors on the
platform's wire values, with 11.5 ohm a cut, at which the estimated and the
extracted total resistance of the routed partition agree (20 ohm gave 1.46
times, the platform's 2 ohm 0.49 times).

``make correlate`` times a routed level on both kinds of parasitics in the
flow's timer, one corner a session, and compares every endpoint with the
whole sign-off run of the same layout (its ``sta.tsv``). The following table
gives the worst setup slack at the slow corner and the worst hold slack at
the fast corner, flow minus sign-off, on release 1.2's routed layouts.
"Plain" is the flow of release 1.2, "scaled" the flow of release 1.3.

=================== ========= =========== =========== ============= =============
Level, grade        Sign-off  Plain       Scaled      95% within,   95% within,
                    worst     minus       minus       plain         scaled
                              sign-off    sign-off
=================== ========= =========== =========== ============= =============
Setup, slow corner
partition, lanes4   +0.323    +0.131      -0.013      0.113         0.031
top, lanes4         +0.985    +0.047      +0.012      0.182         0.049
partition, lanes8   +0.120    +0.162      -0.031      0.126         0.037
top, lanes8         +0.715    +0.271      +0.090      0.249         0.070
Hold, fast corner
partition, lanes4   +0.116    +0.013      +0.002      0.038         0.005
top, lanes4         +0.105    +0.019      +0.014      0.046         0.015
partition, lanes8   +0.125    +0.006      +0.001      0.042         0.007
top, lanes8         +0.118    +0.012      -0.001      0.058         0.018
=================== ========= =========== =========== ============= =============

All figures are in ns. "95% within" is the difference that 95% of the
endpoints stay within, by absolute value. The tables by path group are
``build/checks/correlate/LEVEL.rst`` of each grade's build.

By path group the largest errors of release 1.2 were at the memories' inputs
(setup +0.25 to +0.36 ns optimistic at all four levels) and the partition's
register paths (+0.13 and +0.16 ns). With the scaled parasitics every group
of both partitions is within 0.11 ns in setup, and in hold within 0.008 ns
except the output ports, which the flow reads 0.05 to 0.07 ns pessimistic in
both modes and levels. At the top the register group of the eight-lane grade
stays 0.090 ns optimistic in setup, and 95% of its endpoints agree within
0.070 ns. The hold margin of the repairs is therefore 0.02 ns in place of
0.10, and no level needs one of its own at the memories.

On the layouts of release 1.3, the flow against sign-off of the same layout
is given in the following table.

=================== ========= =========== ============= ========= =========== =============
Level, grade        Setup,    Scaled      95% within    Hold,     Scaled      95% within
                    sign-off  minus                     sign-off  minus
                              sign-off                            sign-off
=================== ========= =========== ============= ========= =========== =============
partition, lanes4   +0.357    -0.003      0.032         +0.053    -0.004      0.005
top, lanes4         +0.605    +0.008      0.036         +0.066    -0.006      0.009
partition, lanes8   +0.282    +0.004      0.040         +0.051    -0.003      0.007
top, lanes8         +0.450    +0.029      0.039         +0.067    -0.009      0.013
=================== ========= =========== ============= ========= =========== =============

On its own layouts the flow's worst slack is within 0.03 ns of sign-off's in
setup and 0.01 ns in hold at every level of both grades, and 95% of the
endpoints agree within 0.040 ns and 0.013 ns.

2 Timing rebuffers and remaps
=============================

The 2,896 ``rebuffer`` cells of the four-lane partition (2,913 after
placement) were all placed by the placement stage, by the buffering that
timing-driven placement runs inside itself, before any setup repair. The
remaps (264) came from the setup repair that followed at zero margin, with
no path missing (worst slack +0.255 ns when it started), since the router's
repair also sizes and rebuilds logic for a margin of its own. The following
table gives the rebuffers of release 1.2's placed levels by the net whose
tree they form (``6_place.def``), against the least number of buffers that
the cells' fanout limit of 8 needs for that many loads.

====================== ========== ========= ========= ========== ==========
Level, four lanes      Net        Loads     Buffers   Least for  Release
                                            in 1.2    fanout 8   1.3
====================== ========== ========= ========= ========== ==========
partition              rst_n      3,678     733       525        526
partition              scan_en    3,713     635       530        532
top                    reset      4,740     834       677        680
                       bypass
top                    scan_en    5,378     944       768        771
top                    hresetn    432       78        61         61
====================== ========== ========= ========= ========== ==========

"Reset bypass" is the output of the test-mode multiplexer ahead of the
core clock's reset pins. The counts of release 1.2 are of the routed
layouts, in which the scan enable's tree of the top reached 3,999 of its
loads through repair cells alone. The placed partition held 2,913 rebuffers
in 644 trees, of which 1,051 sat on nets of at most eight loads, buffering
long wires for slew, capacitance and timing, and 1,027 on the tap store's
read registers and other nets of 17 to 64 loads, where the fanout limit
needs 268.

The scan enable and the reset were the two largest trees at every level.
They had been built as chains: the reset recovery path of the partition ran
through 12 buffers, and the trees held a third more buffers than the fanout
limit needs. The flow now builds a tree by place for every net whose loads
are at least 64 and at least 90% reset or scan enable pins, each buffer
driving at most eight, and keeps it from the placer's own buffering. In
release 1.3 these trees hold 1,058 buffers in the partition (526 for the
reset, 532 for the scan enable, the least that the limit allows) and 1,534
in the top.

Setup repair now runs only where a path misses, first by sizing alone, and
then on the failing paths only. No remap is left in either partition or in
the four-lane top, and the 68 of the eight-lane top come from its
placement, where one output port (``ahb_rdata[12]``) missed by 0.56 ns on
estimated wires. The eight-lane partition's worst path between registers still starts at
``win_valid_q`` and ends at ``u_lms.l1_scaled``, at +0.623 ns at sign-off
against +0.120 ns in release 1.2, and the worst path of all is now the
reset's recovery path (+0.282 ns). ``win_valid_q`` drives one inverter,
whose tree to the LMS update's selects the fanout limit needs whatever
drives it, so copies of the register would add registers and keep the tree.
The register was not duplicated.

3 Tie cells
===========

Repair gave every tied input a tie cell of its own: 768 in the partition,
1,200 in the top, nearly all on the memories' unused BIST and mask inputs,
which the wrappers tie off (specification, section 9). The flow now shares
a tie cell among the inputs of one kind within 30 um of each other, up to
the fanout limit of 8, and places it amid them. Repair splits a shared tie
cell again unless it is kept from touching, so the shared ones are. The
ties of ports and of cells kept from touching stay as they were. The
partition keeps 139 tie cells, the top 217 and 221 (four and eight lanes).

4 Hold
======

Release 1.2 repaired hold with 0.10 ns beyond the 50 ps uncertainty at
every stage, which sign-off needed at the memories' inputs while the flow
read the fast corner at nominal capacitance. With the scaled parasitics the
margin is 0.02 ns at every endpoint. The following table gives the hold
buffers by the endpoints that their chains end on, and the mode whose paths
end there. The timer checks the scan inputs in every mode, but only the
chains need them, in shift.

======================  =======================================================  =======  ===========
Level                   Endpoints                                                Buffers  Mode
======================  =======================================================  =======  ===========
partition, lanes4, 1.2  scan inputs of flip-flops                                204      shift
partition, lanes4, 1.2  data inputs of flip-flops                                121      func
partition, lanes4, 1.2  memory inputs                                            120      func
partition, lanes4, 1.2  other logic                                              55       func
partition, lanes4, 1.2  all                                                      500
partition, lanes4, 1.3  memory inputs                                            65       func
partition, lanes4, 1.3  data inputs of flip-flops                                30       func
partition, lanes4, 1.3  scan inputs of flip-flops                                2        shift
partition, lanes4, 1.3  other logic                                              1        func
partition, lanes4, 1.3  all                                                      98
top, lanes4, 1.2        scan inputs of flip-flops                                690      shift
top, lanes4, 1.2        data inputs of flip-flops                                581      func
top, lanes4, 1.2        memory inputs                                            78       func
top, lanes4, 1.2        other logic                                              55       func
top, lanes4, 1.2        data inputs of flip-flops and scan inputs of flip-flops  17       func, shift
top, lanes4, 1.2        memory inputs and other logic                            2        func
top, lanes4, 1.2        all                                                      1423
top, lanes4, 1.3        memory inputs                                            89       func
top, lanes4, 1.3        data inputs of flip-flops                                84       func
top, lanes4, 1.3        other logic                                              19       func
top, lanes4, 1.3        scan inputs of flip-flops                                1        shift
top, lanes4, 1.3        all                                                      193
partition, lanes8, 1.2  scan inputs of flip-flops                                354      shift
partition, lanes8, 1.2  other logic                                              155      func
partition, lanes8, 1.2  memory inputs                                            122      func
partition, lanes8, 1.2  data inputs of flip-flops                                114      func
partition, lanes8, 1.2  data inputs of flip-flops and scan inputs of flip-flops  1        func, shift
partition, lanes8, 1.2  all                                                      746
partition, lanes8, 1.3  memory inputs                                            94       func
partition, lanes8, 1.3  data inputs of flip-flops                                81       func
partition, lanes8, 1.3  other logic                                              3        func
partition, lanes8, 1.3  scan inputs of flip-flops                                3        shift
partition, lanes8, 1.3  all                                                      181
top, lanes8, 1.2        data inputs of flip-flops                                1126     func
top, lanes8, 1.2        scan inputs of flip-flops                                709      shift
top, lanes8, 1.2        memory inputs                                            94       func
top, lanes8, 1.2        other logic                                              35       func
top, lanes8, 1.2        data inputs of flip-flops and scan inputs of flip-flops  3        func, shift
top, lanes8, 1.2        all                                                      1967
top, lanes8, 1.3        data inputs of flip-flops                                632      func
top, lanes8, 1.3        memory inputs                                            73       func
top, lanes8, 1.3        other logic                                              3        func
top, lanes8, 1.3        scan inputs of flip-flops                                2        shift
top, lanes8, 1.3        all                                                      710
======================  =======================================================  =======  ===========

The table was made by ``scripts/hold_buffers.py`` from the routed DEFs of both builds.

5 Fanout, slew, capacitance and the clock tree
==============================================

The repairs of fanout, slew and capacitance are kept as sign-off's
electrical limits need them. With the placer's chains gone, they grew from
242 to 505 cells in the partition, most of them buffers on
nets of up to eight loads with long wires, and on the tap store's read
registers, each of which reaches 24 hold slots.

The clock tree is built with clusters of eight, the fanout limit, and now
with no skew on purpose (``cts_max_skew`` 0 in the flow's settings). Skew
on purpose had taken a third more leaf buffers at the eight-lane partition
in a trial of this flow (818 against 536). Each memory keeps its lead
stages, cut to the 0.50 ns lead on extracted wires (``reports/10_eco.txt``).
The four-lane partition's tree holds 683 cells for 3,678 registers and
three memories, as in release 1.2, against 527 at the least for the fanout
limit. Without skew on purpose the eight-lane trees spread wider, to
0.241 ns of skew in the partition and 0.271 ns at the top (0.147 and
0.173 ns in release 1.2), within sign-off's clock check.

6 Outline
=========

The outlines are derived as in specification sections 7 and 10.4, from the
scan netlist's cells and the growth that layout adds. Release 1.2 took the
growth at 9%, and its routed partitions reached 53.0% and 53.1% against the
52% that the requirements ask for. The routed cells of this flow are 12.1%
(four lanes) and 11.5% (eight lanes) over the scan netlist's in the
partition, and 17.6% and 19.5% in the top (cell area of sign-off over the
floorplan's count of the scan netlist). The partition now grows by 12% and
the top by 18%, with the band at 59% of its room, the use at which the band
of release 1.2 routed (59.2% and 59.7%, its growth of 17.4% and 18.3% at
55%). Both outlines keep the 2:1 shape, the 30 um
channels and every pin on its edge in its order (Integration notes, section
4). The following table gives them.

====================== ========================= =========================
Figure                 Four lanes, 1.2 to 1.3    Eight lanes, 1.2 to 1.3
====================== ========================= =========================
Partition die          1,869.60 x 721.98 um to   1,910.88 x 740.88 um to
                       1,879.68 x 729.54 um      1,932.48 x 744.66 um
Partition die area     1,349,814 to 1,371,302    1,415,733 to 1,439,041
                       um2 (goal 1,380,000)      um2 (goal 1,444,000)
Band between the rows  415.8 to 415.8 um         427.1 to 423.4 um
Top die                3,779.04 x 1,878.66 um to 3,861.60 x 1,927.80 um to
                       3,799.20 x 1,893.78 um    3,904.80 x 1,931.58 um
Top die area           7,099,531 to 7,194,849    7,444,392 to 7,542,434
                       um2 (goal 7,260,000)      um2 (goal 7,593,000)
Utilization placed     51.8% to 50.8%            51.8% to 50.7%
Utilization routed     53.0% to 52.0%            53.1% to 51.8%
====================== ========================= =========================

Both outlines are smaller than their locked goals, by 0.63% and 0.90%
(four lanes) and 0.34% and 0.67% (eight lanes). The pins of both levels
stay on their edges in their order, and their new positions are given in
Integration notes, section 4.1.

7 Figures before and after
==========================

The following tables were made by ``make recovery-table`` with the clean
build of release 1.2 as before and the working build as after. Sign-off's
figures are those of the whole runs of each level.

The following table gives the cells of the four-lane grade by origin in the
routed layout of each level, counting the top's own cells and no memories.

======================================================================= ================= ================ ====== =========== ========== ======
Cells                                                                   Partition, before Partition, after Change Top, before Top, after Change
======================================================================= ================= ================ ====== =========== ========== ======
synthesized, in netlist                                                            17,524           17,524      0      13,180     13,190    +10
synthesized, kept in layout                                                        16,810           17,096   +286      12,594     13,016   +422
timing rebuffers, ``rebuffer*``                                                     2,896            1,775 -1,121       4,249      3,225 -1,024
gate remaps, ``remap*``                                                               264                0   -264         224          0   -224
fanout repair, ``fanout*``                                                            223              492   +269         205        450   +245
slew repair, ``load_slew*``                                                            17               10     -7          71         90    +19
capacitance repair, ``max_cap*``                                                        2                3     +1           0         82    +82
length repair, ``max_length*``                                                          0                0      0          37         90    +53
wire repair, ``wire*``                                                                  0                0      0           0          0      0
load splitting, ``split*``                                                              0                0      0           0          0      0
reset and scan enable trees, ``fanout_tree_*``                                          0            1,058 +1,058           0      1,534 +1,534
hold buffers, ``hold*``                                                               500               98   -402       1,423        193 -1,230
tie cells, ``sg13g2_tielo``, ``sg13g2_tiehi``                                         768              138   -630       1,200        215   -985
port buffers, ``input*``, ``output*``, ``port*``                                      175              175      0         185        184     -1
clock tree, ``clkbuf*``, ``clkload*``, ``clk_memory_*``, ``clk_root_*``               683              683      0       1,159      1,139    -20
placed, without fill or diodes                                                     22,338           21,528   -810      21,347     20,218 -1,129
antenna diodes, ``ANTENNA_*``, ``port_diode_*``                                       107              107      0          39         32     -7
fill, ``FILLER_*``                                                                 47,143           48,495 +1,352      28,764     28,631   -133
======================================================================= ================= ================ ====== =========== ========== ======

The following table gives the cells of the eight-lane grade by origin in the
routed layout of each level, counting the top's own cells and no memories.

======================================================================= ================= ================ ====== =========== ========== ======
Cells                                                                   Partition, before Partition, after Change Top, before Top, after Change
======================================================================= ================= ================ ====== =========== ========== ======
synthesized, in netlist                                                            19,752           19,752      0      14,912     14,881    -31
synthesized, kept in layout                                                        18,676           19,441   +765      14,309     14,725   +416
timing rebuffers, ``rebuffer*``                                                     3,181            1,729 -1,452       4,587      3,490 -1,097
gate remaps, ``remap*``                                                               725                0   -725         284          0   -284
fanout repair, ``fanout*``                                                            279              487   +208         275        506   +231
slew repair, ``load_slew*``                                                            15               14     -1         118        116     -2
capacitance repair, ``max_cap*``                                                        3                2     -1          11         60    +49
length repair, ``max_length*``                                                          0                0      0          42        101    +59
wire repair, ``wire*``                                                                  0                0      0           0          0      0
load splitting, ``split*``                                                              0                0      0           0          0      0
reset and scan enable trees, ``fanout_tree_*``                                          0            1,108 +1,108           0      1,642 +1,642
hold buffers, ``hold*``                                                               746              181   -565       1,967        710 -1,257
tie cells, ``sg13g2_tielo``, ``sg13g2_tiehi``                                         768              138   -630       1,204        219   -985
port buffers, ``input*``, ``output*``, ``port*``                                      240              240      0         186        185     -1
clock tree, ``clkbuf*``, ``clkload*``, ``clk_memory_*``, ``clk_root_*``               694              700     +6       1,216      1,262    +46
placed, without fill or diodes                                                     25,327           24,040 -1,287      24,199     23,016 -1,183
antenna diodes, ``ANTENNA_*``, ``port_diode_*``                                       107              109     +2          35         36     +1
fill, ``FILLER_*``                                                                 50,747           52,206 +1,459      32,261     31,319   -942
======================================================================= ================= ================ ====== =========== ========== ======

The following table sets the cells of 4 partitions and the top's own, without
fill or antenna diodes when placed, against the requirements' estimate.

========== ======== =================== ================== ============== ============= ======
Grade      Estimate Synthesized, before Synthesized, after Placed, before Placed, after Change
========== ======== =================== ================== ============== ============= ======
four-lane    84,000              83,276             83,286        110,699       106,330 -4,369
eight-lane   84,000              93,920             93,889        125,507       119,176 -6,331
========== ======== =================== ================== ============== ============= ======

The following table gives the four-lane grade's sign-off figures by their
report key, in which the top's power holds its partitions at the power of
their own run.

======================== ==================================== ================= ================ ======= =========== ========== =======
Figure                   Source                               Partition, before Partition, after  Change Top, before Top, after  Change
======================== ==================================== ================= ================ ======= =========== ========== =======
standard-cell area, um2  ``cell_area_um2``                              415,356          413,963  -1,393     485,339    486,393  +1,054
die area, um2            ``die_area_um2``                             1,349,814        1,371,302 +21,488   7,099,531  7,194,849 +95,318
utilization placed, %    floorplan check, ``6_place.def``                  51.8             50.8    -1.0        90.8       90.6    -0.2
utilization routed, %    floorplan check, ``final/final.def``              53.0             52.0    -1.0        90.9       90.9     0.0
setup slack, ns          ``setup_slack_ns``                               0.323            0.357  +0.034       0.985      0.605  -0.380
hold slack, ns           ``hold_slack_ns``                                0.116            0.053  -0.063       0.105      0.066  -0.039
power, clock network, mW ``clock_power_mw``                                2.81             2.89   +0.08        4.30       4.25   -0.05
power, registers, mW     ``sequential_power_mw``                           7.65             7.65    0.00        8.32       8.13   -0.19
power, logic, mW         ``combinational_power_mw``                        3.72             3.75   +0.03        1.95       2.30   +0.35
power, memories, mW      ``macro_power_mw``                                4.99             4.99    0.00       78.20      78.68   +0.48
power, total, mW         ``power_mw``                                     19.16            19.28   +0.12       92.77      93.36   +0.59
static drop, %           ``ir_drop_pct``                                   0.09             0.08   -0.01        0.10       0.12   +0.02
======================== ==================================== ================= ================ ======= =========== ========== =======

The following table gives the eight-lane grade's sign-off figures by their
report key, in which the top's power holds its partitions at the power of
their own run.

======================== ==================================== ================= ================ ======= =========== ========== =======
Figure                   Source                               Partition, before Partition, after  Change Top, before Top, after  Change
======================== ==================================== ================= ================ ======= =========== ========== =======
standard-cell area, um2  ``cell_area_um2``                              451,650          446,442  -5,208     533,403    538,851  +5,448
die area, um2            ``die_area_um2``                             1,415,733        1,439,041 +23,308   7,444,392  7,542,434 +98,042
utilization placed, %    floorplan check, ``6_place.def``                  51.8             50.7    -1.1        90.7       90.6    -0.1
utilization routed, %    floorplan check, ``final/final.def``              53.1             51.8    -1.3        90.9       91.0    +0.1
setup slack, ns          ``setup_slack_ns``                               0.120            0.282  +0.162       0.715      0.450  -0.265
hold slack, ns           ``hold_slack_ns``                                0.125            0.051  -0.074       0.118      0.067  -0.051
power, clock network, mW ``clock_power_mw``                                3.86             3.62   -0.24        5.17       5.70   +0.53
power, registers, mW     ``sequential_power_mw``                          11.35            11.29   -0.06       12.04      11.83   -0.21
power, logic, mW         ``combinational_power_mw``                        5.22             5.28   +0.06        3.59       3.80   +0.21
power, memories, mW      ``macro_power_mw``                               15.46            15.46    0.00      148.12     147.20   -0.92
power, total, mW         ``power_mw``                                     35.89            35.66   -0.23      168.92     168.53   -0.39
static drop, %           ``ir_drop_pct``                                   0.09             0.07   -0.02        0.11       0.11    0.00
======================== ==================================== ================= ================ ======= =========== ========== =======

The classes that fell are the tie cells (by 82%), the hold buffers (by 76%
to 80% in the partition, 64% to 86% at the top), the remaps (all) and the
timing rebuffers (by 24% to 46%). In all, the four partitions and the top hold 4.0%
(four lanes) and 5.0% (eight lanes) fewer cells, 27% and 28% more than
synthesis gave, against the requirements' estimate of about 84,000 placed.

The standard-cell area did not fall with them. The cells that went are the
smallest of the library (ties, one-stage hold buffers), and the synthesized
logic kept in layout grew by 0.8% to 2.7% in area, sized up by the
placement's timing-driven repair and at global route on parasitics that are
now heavier, as sign-off's are. The new reset and scan enable trees
(1,058 and 1,108 buffers in the partition) replace chains that held more
buffers, but the placer's own buffering of other nets stays, so the fanout
class grew. What holds the rest is the cells' fanout limit of 8, which sets
at least 1,055 buffers on the partition's reset and scan enable alone, and
at the top the long wires between the partitions, the band and its
memories, which the slew and capacitance limits buffer.

The power at the workload moved by less than 1% at every level (-0.6% to
+0.6%). The cells that went do not switch in the workload (ties, the reset
and scan enable trees) or switched little (hold buffers, 0.05 mW in the
four-lane partition). The clock network of the eight-lane top rose by
0.53 mW (10%) with its wider tree, and that of the eight-lane partition
fell by 0.24 mW (6%). The four-lane partition's register tree drew 0.12 mW
more, with the same number of buffers.


8 What failed or went unchecked
===============================

* The standard-cell area and the power did not fall, as section 7 gives,
  and the outlines grew with the growth taken as measured.
* Global-route estimates read setup 0.3 to 0.4 ns worse than the routed
  extraction of the same layout (four-lane partition: -0.28 ns before
  repair at global route, +0.354 ns routed on the flow's parasitics), so the
  sizing at global route is partly spent on paths that meet at sign-off.
  Their correlation with sign-off was measured on totals of capacitance and
  resistance only, not by endpoint.
* The output ports read 0.04 to 0.11 ns pessimistic in the flow at every
  level (setup and hold), and the memory inputs up to 0.10 ns optimistic in
  setup, where they have more than 2 ns of slack. The eight-lane top's
  register group read 0.090 ns optimistic on release 1.2's layout.
* ``make flat-timing`` and ``make clock-slew`` were run in ``func`` and
  ``shift`` only, not in ``capture``.
* The clean build of the release is recorded in Run record: release 1.3.

