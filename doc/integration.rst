.. ===========================================================================
.. integration.rst
.. Integration notes of the detector's hard block
.. ===========================================================================

====================================
MLSE Detector: Integration Notes
====================================

1 Design
========

``mlse_top`` is a four-branch diversity maximum-likelihood sequence detector
for 8-PSK on IHP SG13G2 (specification, section 1). Sample words enter on the
front-end clock ``fe_clk``, decisions leave with valid/ready on the core clock
``clk``, and an AHB-Lite slave on the fabric clock ``hclk`` holds the
settings. The block contains four copies of the hardened partition
``mlse_branch`` (``u_branch0`` to ``u_branch3``) and 18 SRAM macros. It is
handed over as one hard block with its own supply grid, clock trees and 48
scan chains.

Release 1.2, commit b73043d, hands the block over in two speed grades,
built from a clean checkout by ``make signoff`` and ``make handoff``
(Run record: release 1.2). Both grades come from the same sources, with the
lane count set by the define ``MLSE_LANES`` (specification, section 10).
The grades are given in the following table.

=========================== ========================== ==========================
Figure                      lanes4                     lanes8
=========================== ========================== ==========================
Transition lanes (LANES)    4                          8
Cycles per symbol           144 (1,051.2 ns)           80 (584.0 ns)
Symbol rate at 137 MHz      0.95 Msym/s                1.71 Msym/s
Layouts                     those of release 1.1,      built for release 1.2
                            byte for byte
Sign-off configurations     ``mlse_branch``,           ``mlse_branch_lanes8``,
                            ``mlse_top``               ``mlse_top_lanes8``
Hand-off set                ``lanes4/``                ``lanes8/``
=========================== ========================== ==========================

The ports, the port timing budgets, the clocks, modes and resets, the 18
memories and the edge that carries each port are the same in both grades.
The grades differ in their outline and pin positions (section 4), their
power and drop (section 5), their clock trees (section 6) and the lengths
of their scan chains (section 8). A table with one column of figures holds
for both grades.

The four-lane figures are those of release 1.1, whose GDS and routed
netlists release 1.2 hands over unchanged (Run record: release 1.1,
section 3, gives their SHA-256 sums). The eight-lane figures come from the
grade's sign-off runs, own checks and clock reports for release 1.2 (Run
record: eight-lane grade within its outline). In the tables, "sign-off" names the sign-off run of the
level in its grade. For the four-lane grade it is the run of release 1.1,
and for the eight-lane grade the run of ``mlse_branch_lanes8`` or
``mlse_top_lanes8`` for release 1.2. Timing is at the slow corner on
sign-off's extraction unless a row names another corner.

The sign-off results of both grades are given in the following table. Hold
slack is taken at the fast corner.

=============================== ====================== ======================
Figure                          lanes4                 lanes8
=============================== ====================== ======================
``mlse_branch``, verdict        SIGNOFF PASS,          SIGNOFF PASS,
                                30 checks              30 checks
``mlse_top``, verdict           SIGNOFF PASS,          SIGNOFF PASS,
                                31 checks              31 checks
``mlse_branch``, setup slack    +0.323 ns              +0.120 ns
``mlse_branch``, hold slack     +0.116 ns              +0.125 ns
``mlse_top``, setup slack       +0.985 ns              +0.715 ns
``mlse_top``, hold slack        +0.105 ns              +0.118 ns
=============================== ====================== ======================

The verdicts are those of the whole runs in the clean build of release
1.2, and the slacks equal those of the runs named above to the digit given
(Run record: release 1.2, section 3).

The corners of the views are given in the following table. Sign-off
extracts the wires once with the platform's rules and scales every
capacitance by 1.12 at the slow corner and by 0.88 at the fast one, with
resistance unchanged.

======= ================ ================ ===========
Corner  Standard cells   Memories         Wires
======= ================ ================ ===========
slow    1.08 V, 125 C    1.08 V, 125 C    max RC
typ     1.20 V, 25 C     1.20 V, 25 C     nominal
fast    1.32 V, -40 C    1.32 V, -55 C    min RC
======= ================ ================ ===========

2 Speed grades
==============

2.1 Selection on the chip
-------------------------

A chip carries one detector in one grade. It selects the grade by the
hand-off set that its flow reads, in the following steps.

1. Take every file of the block from one set, ``lanes4/`` or ``lanes8/``,
   and check it with ``sha256sum -c SHA256SUMS`` in that folder. The
   manifest of the set names the grade, the lane count and the symbol
   period of every file.
2. Reserve the outline of that grade's ``mlse_top``, which is
   3,779.04 x 1,878.66 um for the four-lane grade and
   3,861.60 x 1,927.80 um for the eight-lane grade, with the pins of
   section 4.1 and the supply straps of section 5.1.
3. For a chip-level RTL simulation, compile the detector's RTL with
   ``MLSE_LANES=4`` or ``MLSE_LANES=8``. The define has no default, and the
   RTL does not compile without it.
4. Time the chip with the set's Liberty views, parasitics and constraints,
   and run the chip's DRC and LVS with the set's GDS.

2.2 Cell names
--------------

Both grades keep the cell names ``mlse_top`` and ``mlse_branch``
(MLSE Detector: Design Review Findings, DR-20). The reasons are the
following.

* The two grades have the same ports, the same pin edges and the same port
  budgets. The chip's RTL, netlist and scripts therefore instantiate
  ``mlse_top`` in either grade, and the grade is selected by the hand-off
  set that they read and, for RTL simulation, by ``MLSE_LANES``.
* A new name would change the signed-off GDS and netlists of the four-lane
  grade, which is released as it was in release 1.1.
* A chip carries one detector, so the two grades never meet in one library.

The hazard is a mix of files from the two grades. The manifest names the
grade of every file, and the checksums tie the files of one set together.
The outlines differ (``SIZE`` in the LEF), so a LEF of one grade with the GDS
of the other fails the chip's DRC and LVS. A Liberty view or constraint file
of the other grade has the same ports and would pass unnoticed, which is why
the checksums must be checked before the files are used.

3 Views
=======

3.1 Hand-off sets
-----------------

``make handoff`` writes one set per grade, ``build/handoff/lanes4/`` and
``build/handoff/lanes8/``, from the routed databases and sign-off's
parasitics of that grade. Each set has a folder per level (``mlse_branch/``
and ``mlse_top/``). Beside them it holds the README, these notes, the
sky130 synthesis report (``sky130_synthesis.rpt``), the memory and
clock-cell map with the grade's counts (``remap_counts.rst``), a manifest
(``MANIFEST.rst``) and ``SHA256SUMS``. The manifest gives every file with
its grade, lane count and symbol period, its use, size and SHA-256, and the
commit that built the set. The scripts of every stage are the repository
itself, which the manifest points to. Chip integration needs the
``mlse_top`` files. The views of each level are given in the following
table.

=================== ================================ =========================================
View                File                             Use
=================== ================================ =========================================
GDS                 ``LEVEL.gds``                    layout with its cells, memories and
                                                     partitions, pins on datatype 2
LEF abstract        ``LEVEL.lef``                    outline, pins with antenna data, supply
                                                     straps, obstructions
Liberty             ``LEVEL_slow.lib``,              timing model of the routed level, one
                    ``LEVEL_typ.lib``,               corner each, from that corner's own
                    ``LEVEL_fast.lib``               extraction, with clock insertion delays
Netlist             ``LEVEL.v``                      routed level with its scan chains
SPEF                ``LEVEL.slow_1p08V_125C.spef``,  sign-off's extraction of the routed
                    ``LEVEL.typ_1p20V_25C.spef``,    level at each RC corner: max RC, nominal,
                    ``LEVEL.fast_1p32V_m40C.spef``   min RC
SDC                 ``LEVEL.func.sdc``,              constraints of each mode with every port
                    ``LEVEL.shift.sdc``              delay resolved to a number and its
                                                     reference pin stated, generated from the
                                                     working constraints by
                                                     ``flow/handoff_sdc.tcl``
=================== ================================ =========================================

The generated constraints read back in a fresh session and give the
working constraints' worst setup and hold slack at the slow corner within
1 ps, which ``make handoff`` checks for each grade, level and mode. The
working constraints in ``constraints/`` compute the port delays from the
mean clock arrival with a procedure of the sign-off installation, so they
serve only on a machine that has it.

3.2 Accuracy of the views
-------------------------

Each corner's Liberty view is written from that corner's own extraction of
the routed level. OpenROAD extracts the routed DEF with the platform's rules
and the technology LEF's via resistances, and scales every capacitance by
1.12 at the slow corner and by 0.88 at the fast one, resistance unchanged,
as sign-off does. The router then writes the view from that SPEF, one corner
a session. The checks of the views in each grade are given in the following
table, from the release build of the four-lane grade (Run record: release
1.1, section 3) and the eight-lane grade's own checks (Run record:
eight-lane grade within its outline, section 5) with the top-through-views
check as now corrected (Run record: fe_clk row of the top through the
views).

================================================ =================== ===================
Check                                            lanes4              lanes8            
================================================ =================== ===================
each net's capacitance and resistance against    6 files, within     6 files, within
sign-off's, ``make views-spef``                  1e-4 of each net    1e-4 of each net
partition's slow view against the routed         17 port groups,     worst 0.0013 ns
partition on sign-off's slow extraction,         worst 0.0013 ns     (``scan_out[7]``)
``make views-compare``
top through the partition views against flat     32 path groups,     32 path groups,
timing, paths between registers across the       within 0.003 ns     within 0.001 ns
partitions, slow and fast, ``make views-top``
================================================ =================== ===================

The views of the earlier flow took every corner from the router's one
nominal extraction, and on the layouts of release 1.0 its slow view was up
to 0.045 ns optimistic in the partition's setup requirements and 0.180 ns in
its clock-to-output delays (Run record: timing views from each corner's
extraction, sections 3 to 5).

The four-lane routed netlists were proved equal to the RTL
(``make mlse_branch-eq-final`` and ``make mlse_top-eq-final``, the latter
with the partitions and memories as boxes), and so were the eight-lane
routed netlists after the release build (Run record: eight-lane grade
within its outline, section 6). Sign-off's own check of the eight-lane
grade, with ``scan_en`` and ``test_mode`` at 0, proved every output of the
top and the next states of all 5,690 registers that it compared equal to
the RTL. In the partition it proved every output and 3,488 of the 3,858 registers' next states, and tested the other
370 compare points (``u_lms.l1_scaled``) in 64 random runs of 20,000 cycles
without a difference.

The top's sign-off timing across the partition boundary rests on the
partition's Liberty views. Flat timing of both levels on sign-off's
extraction is given in the following table (``make flat-timing`` and
``make lanes8-flat-timing``).

============================ ============== ===================
Flat timing                  lanes4         lanes8            
============================ ============== ===================
setup, ``clk``               +0.323 ns      +0.119 ns
setup, ``fe_clk``            +3.267 ns      +2.360 ns
setup, ``hclk``              +1.246 ns      +0.874 ns
hold, fast corner            +0.105 ns      +0.097 ns
============================ ============== ===================

Some figures rest on an abstract or on a model of one corner, and they are
estimates. They are listed in the following table with the figure measured
in their place.

========================================= ============================ ========================================
Estimate                                  Rests on                     Measured in its place
========================================= ============================ ========================================
static drop (section 5.2)                 a source on every top strap  edge-fed, 0.09% and 0.52% (lanes4),
                                                                       0.09% and 0.77% (lanes8)
sky130 figures (section 11)               typical corner, synthesis    not measured
========================================= ============================ ========================================

4 Outline
=========

4.1 Sizes and pins
------------------

The sizes of both levels are given in the following table, against the
outline goals locked in each grade's sign-off limits. The die areas are
those of the sign-off goals check.

=============================== ======================== ========================
Figure                          lanes4                   lanes8
=============================== ======================== ========================
``mlse_branch`` die             1,869.60 x 721.98 um     1,910.88 x 740.88 um
``mlse_branch`` die area        1,349,814 um2            1,415,733 um2
``mlse_branch`` goal            at most 1,380,000 um2    at most 1,444,000 um2
``mlse_top`` die                3,779.04 x 1,878.66 um   3,861.60 x 1,927.80 um
``mlse_top`` die area           7,099,531 um2            7,444,392 um2
``mlse_top`` goal               at most 7,260,000 um2    at most 7,593,000 um2
=============================== ======================== ========================

The signal pins are given by edge in the following table, as the LEF
abstract of each grade places them. Every signal pin is 0.20 um wide and
0.72 um deep on the die edge. The span runs from the first pin centre to
the last, and the pitch is the least distance between pin centres. The
layer, count and pitch of every edge of the top are the same in both grades,
and the spans move with the outline.

============== ======= ============== ======= ======================= ======================= ==========================
Edge           Layer   Pins           Pitch   Span, lanes4            Span, lanes8            Ports
============== ======= ============== ======= ======================= ======================= ==========================
top, north     Metal4  86             1.44 um x = 1,820.64 to         x = 1,860.96 to         ``ahb_*``, ``hclk``,
                                              1,958.88 um             1,999.20 um             ``hresetn``, ``clk``,
                                                                                              ``rst_n``
top, west      Metal3  137            1.68 um y = 735.84 to           y = 756.00 to           ``smp_*``, ``fe_clk``,
                                              1,130.64 um             1,160.88 um             ``fe_rst_n``,
                                                                                              ``scan_en``,
                                                                                              ``test_mode``,
                                                                                              ``scan_in``
top, east      Metal3  62             1.68 um y = 735.84 to           y = 756.00 to           ``dec_*``, ``scan_out``
                                              1,130.64 um             1,160.88 um
partition,     Metal4  181 (lanes4),  0.96 um x = 1,659.84 to         x = 1,639.68 to         every signal port, in R0
south                  245 (lanes8)           1,847.04 um             1,888.32 um
============== ======= ============== ======= ======================= ======================= ==========================

The supply pins are the straps of section 5.1. The partition's pins are its
TopMetal1 straps, 24 ``VDD`` and 25 ``VSS`` at four lanes and 25 of each at
eight lanes. The four-lane top's LEF also gives 50 ``VDD`` shapes on
TopMetal1 at the north edge (2.2 x 1.64 um, centred at x = 56.20 to
3,760.60 um every 75.6 um), where its TopMetal1 straps reach the die edge.
They are joined to the TopMetal2 straps inside the block, and the
eight-lane LEF has none.

4.2 Keep-outs, layers and diodes
--------------------------------

The top's abstract obstructs Metal1 to TopMetal2 over the whole outline,
and the partition's obstructs Metal1 to TopMetal1, so the chip routes
nothing over the block and reaches its pins at the edges only. No halo
around the outline was set. Inside, the channel between the partitions
(x = 1,874.40 to 1,904.16 um at four lanes, 1,915.68 to 1,945.44 um at
eight) and the 15 um north strip hold no cells, and the memories keep 40 um
halos on their pin edges.

Signals are held to Metal1 to Metal5 at both levels, which the sign-off
routing check confirms, and the router left no signal wire on Metal1. The
partition's grid uses Metal5 and TopMetal1, and the top adds TopMetal2.

A diode (``sg13g2_antennanp``) stands beside each of the partition's 107
signal inputs, every input but ``clk``, in both grades, for the top's long
wires to them (Run record: routed branch partition to GDS). The top puts no
diode at its own ports. Its LEF gives the gate area of every input and the
diffusion area of every output, and of each input where the router placed a
diode, against which the chip's router must check its wires into the block.
Both levels of both grades have no antenna violation at sign-off.

5 Power
=======

5.1 Supplies and grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to them
inside. The grid is given in the following table, from the layout settings
and the final DEF of each level. It is the same in both grades.

=========== =========== ======== ============== ===================================
Layer       Direction   Width    Pitch per net  Where
=========== =========== ======== ============== ===================================
Metal1      along rows  0.44 um  every row      both levels, rails
Metal5      east-west   2.2 um   20.0 um        both levels, over the memories
TopMetal1   north-south 2.2 um   75.6 um        both levels, the partition's pins
TopMetal2   east-west   2.2 um   75.6 um        top, edge to edge, the block's pins
=========== =========== ======== ============== ===================================

The chip grid must meet the TopMetal2 straps of the top, which are given in
the following table from each grade's LEF. Each net repeats every 75.6 um.

============== ========================= =========================
Straps         lanes4                    lanes8
============== ========================= =========================
``VSS``        25, y = 17.38 to          26, y = 17.38 to
               1,831.78 um               1,907.38 um
``VDD``        25, y = 55.18 to          25, y = 55.18 to
               1,869.58 um               1,869.58 um
Length         3,779.04 um               3,861.60 um
============== ========================= =========================

TopMetal2 is the kit's top metal and the abstract obstructs it over the
block, so the chip feeds the straps at their ends on the west and east
edges or at bumps placed on them.

5.2 Power and static drop
-------------------------

The specification shares its 3% static drop as 1.5% in the partition and
1.5% in the top, since their drops add, so the chip's own grid up to the
straps is outside that budget. Power and drop are given in the following
table. The power is that of the testbench's workload at the typical corner,
and the top's figure includes its four partitions.

============================== ================ ================ ===============================
Figure                         lanes4           lanes8           Run
============================== ================ ================ ===============================
power, ``mlse_branch``         19.16 mW         35.89 mW         sign-off
power, ``mlse_top``            92.77 mW         168.92 mW        sign-off
drop over every top strap,     0.09% (1.11 mV)  0.09% (1.03 mV)  sign-off
``mlse_branch``
drop over every top strap,     0.10% (1.20 mV)  0.11% (1.33 mV)  sign-off
``mlse_top``
edge-fed drop, ``mlse_branch`` 0.09% (1.13 mV)  0.09% (1.05 mV)  ``make edge-ir``
edge-fed drop, ``mlse_top``    0.52% (6.25 mV)  0.77% (9.27 mV)  ``make edge-ir``
edge-fed drop, both levels     0.61%            0.86%
limit                          1.5% a level,    1.5% a level,    specification
                               3% in all        3% in all
============================== ================ ================ ===============================

The first feed puts a source on every top strap, because the chip's bumps
are not placed at this level, and its figures are a lower bound. The
edge-fed run feeds the top only at both ends of each TopMetal2 strap, and
each partition where the top's TopMetal2 straps cross its TopMetal1. The
eight-lane top draws 1.8 times the four-lane power, because its symbols
come 1.8 times as often, and its edge-fed drop rises with it. The chip must
give the feed points it will provide (bump positions on the straps, or
connections at their ends), and the drop of both levels must then be
computed again from those points.

6 Clocks
========

The three clocks are asynchronous to each other, and every crossing
passes a synchronizer (specification, section 5.4), bound by one core or
fabric cycle with no hold check. In shift mode all three ports carry the
25 MHz tester clock. The clocks are given in the following table, with a
setup uncertainty of 3% of the period (1.2 ns in shift mode).

========= ====== ======================= ======= ============ ========== ===================
Clock     Edge   Period, func            Shift   Setup unc.   Hold unc.  Domain
========= ====== ======================= ======= ============ ========== ===================
clk       north  7.30 ns (137 MHz)       40 ns   0.219 ns     0.05 ns    core, partitions
fe_clk    west   16.276 ns (61.44 MHz)   40 ns   0.488 ns     0.05 ns    sample buffer write
hclk      north  10.0 ns (100 MHz)       40 ns   0.30 ns      0.05 ns    AHB-Lite registers
========= ====== ======================= ======= ============ ========== ===================

The insertion delay from each clock port to the registers' clock pins, and
the skew between those pins, are given in the following table. The
partitions' registers are sinks of ``clk``. The figures come from
``make clock-report`` and ``make lanes8-clock-report`` with sign-off's
extraction of each corner, on the layouts of release 1.1 (lanes4) and of
release 1.2 (lanes8).

================= ======= ================== ========= ================== =========
Sinks             Corner  Delay, lanes4      Skew      Delay, lanes8      Skew
================= ======= ================== ========= ================== =========
clk, top          slow    2.165 to 2.373 ns  0.208 ns  2.408 to 2.582 ns  0.173 ns
clk, partitions   slow    2.130 to 2.274 ns  0.144 ns  2.181 to 2.336 ns  0.155 ns
fe_clk            slow    1.072 to 1.141 ns  0.070 ns  1.080 to 1.119 ns  0.039 ns
hclk              slow    1.236 to 1.311 ns  0.075 ns  1.210 to 1.251 ns  0.041 ns
clk, top          fast    0.888 to 0.995 ns  0.108 ns  0.944 to 1.028 ns  0.084 ns
clk, partitions   fast    0.883 to 0.953 ns  0.070 ns  0.886 to 0.968 ns  0.082 ns
fe_clk            fast    0.445 to 0.495 ns  0.050 ns  0.453 to 0.476 ns  0.024 ns
hclk              fast    0.507 to 0.537 ns  0.031 ns  0.508 to 0.536 ns  0.028 ns
================= ======= ================== ========= ================== =========

The registers that each clock reaches are counted in the following table,
from the same reports.

================= ============== ==============
Sinks             lanes4         lanes8
================= ============== ==============
clk, top          4,738          5,121
clk, partitions   4 x 3,678      4 x 3,858
fe_clk            151            151
hclk              430            430
================= ============== ==============

The partitions' clock pins are reached within 8 ps of each other in both
grades, and their registers then sit behind the pin as given in the
following table, from the same reports.

============================== ======================= =======================
Figure                         lanes4                  lanes8
============================== ======================= =======================
partitions' clock pins, slow   0.649 to 0.656 ns       0.799 to 0.807 ns
partitions' clock pins, fast   0.265 to 0.273 ns       0.310 to 0.317 ns
registers behind the pin, slow 1.48 to 1.62 ns         1.382 to 1.529 ns
skew inside a partition, slow  0.137 ns                0.147 ns
============================== ======================= =======================

The constraints limit the slew at every pin of the clock networks to
0.25 ns at every corner (specification, section 5.6). ``make clock-slew``
measures it at every pin of the trees, at each corner and mode with
sign-off's extraction. At four lanes the worst is 0.224 ns at the slow
corner, at the input of a repeater on a memory branch of ``clk`` at the
top, and 0.169 ns in the partition, and at the registers' clock pins the
worst is 0.133 ns at the slow corner (Run record: clock slew limit). At
eight lanes the grade's clock reports give 0.223 ns at the input of a repeater on a memory
branch of ``clk`` at the top, 0.181 ns in the partition and 0.133 ns at the
registers' clock pins of both levels, at the slow corner in ``func`` mode.
Sign-off gives the eight-lane registers at most 86 ps at the typical corner,
against its limit of 150 ps.

The memories' clock pins have branches of their own that arrive ahead of
the registers' mean, which adds read time and eases the macros' address
and data hold (specification, section 6). The lead at the slow corner on
extracted wires is given in the following table, from the same reports.
The register tree of ``fe_clk`` is delayed at its root so that its memories
lead as the core's do.

===================================== ======= ================ ================
Memories                              Clock   lanes4           lanes8
===================================== ======= ================ ================
tap memories, 3 per partition         clk     0.50 to 0.59 ns  0.51 to 0.61 ns
survivor and sample buffer read side  clk     0.59 to 0.66 ns  0.63 to 0.74 ns
sample buffer write side              fe_clk  0.48 to 0.52 ns  0.44 to 0.57 ns
===================================== ======= ================ ================

The block builds its trees from its clock ports, where the chip's tree
ends. At each clock pin the chip must give the following.

* A drive at least as strong as ``sg13g2_buf_4``, which the constraints put
  on every input. The slow Liberty view, written from the slow extraction,
  gives the pins 130 fF (``clk``), 23 fF (``fe_clk``) and 109 fF (``hclk``)
  at four lanes, and 127 fF, 26 fF and 109 fF at eight lanes. With that
  drive the trees of both grades see at most 0.19 ns of slew at the slow
  corner where the ``hclk`` wire enters the band, and 0.224 ns (lanes4) or
  0.223 ns (lanes8) on the memory branches of ``clk``.
* An edge balanced against the block's registers, whose insertion delay the
  Liberty views state. Any difference from the block's mean arrival adds to
  or takes from the budgets of section 9.
* Jitter within the uncertainty that the block was signed off with.

7 Resets and test inputs
========================

Each domain has an active-low reset, given in the following table
(specification, section 5.3).

========== ======== ============================== ==========================================
Reset      Domain   Assertion and release          Effect
========== ======== ============================== ==========================================
rst_n      clk      asynchronous, released by a    clears the core, the partitions and the
                    two-stage synchronizer         sample buffer's read side
fe_rst_n   fe_clk   asynchronous, released by a    empties the sample buffer
                    two-stage synchronizer
hresetn    hclk     released synchronously to      resets the AHB-Lite registers and the
                    hclk by the fabric             core's copy of them
========== ======== ============================== ==========================================

The resets follow these rules.

* Every reset must be held low for at least 70 ns in ``func`` mode, four
  cycles of ``fe_clk``. The clocks must run meanwhile, because that time
  covers the two-stage synchronizers of every domain the reset reaches.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires, and the slave accepts a transfer in the first cycle after.
* The resets may be applied alone or together, in any order. The register
  set is sent to the core once after the later release of ``rst_n`` and
  ``hresetn``.
* After ``rst_n`` or ``hresetn`` the detector starts no symbol before a
  write of 1 to CTRL.LOAD (Ports, Registers and Rules, section 4). A start
  whose transfer a core reset cuts is lost and must be requested again.
* No port accepts a transfer while the logic behind it is in reset, and
  samples offered then are dropped without an overflow. After ``fe_rst_n``
  rises, the first word taken is the one offered at the third ``fe_clk``
  edge.

The test inputs are given in the following table. Both are constant within
a mode and meet logic at the port without a buffer (Run record: port
buffers and memory clock slew). The slow Liberty view gives ``test_mode``
0.27 pF in both grades, and ``scan_en`` 47 fF at four lanes and 59 fF at
eight.

=========== ====== ======= ======================================================
Input       func   shift   Effect at 1
=========== ====== ======= ======================================================
test_mode   0      1       takes ``rst_n`` and ``fe_rst_n`` past their own reset
                           synchronizers, straight to the clear pins
scan_en     0      1       selects every flip-flop's scan input and opens every
                           clock gate
=========== ====== ======= ======================================================

8 Scan
======

Every flip-flop of the block is on one of 48 chains, and each chain holds
the flip-flops of one clock. Chain n runs from ``scan_in[n]`` on the west
edge to ``scan_out[n]`` on the east edge, and partition r holds chains 8r
to 8r+7 in both grades. The chains are given in the following table, from
the stitching reports of both levels. The scan shift of the routed netlists
(``make scan-shift-branch scan-shift-top SCAN_STAGE=final``, in the release
build of the four-lane grade and in the own checks of the eight-lane grade)
measured every length as listed, and the chains traced through each
grade's routed netlists have the same lengths.

============ ========= ====================================== ======================================
Chains       Clock     lanes4                                 lanes8
============ ========= ====================================== ======================================
0 to 31      clk       459 or 460, chains 8r and 8r+4 hold    482 or 483, chains 8r+3 and 8r+7 hold
                       459 (3,678 a partition)                483 (3,858 a partition)
32 to 45     clk       338 or 339, chains 34, 36, 38, 41,     365 or 366, chains 32, 36 and 41 hold
                       43 and 45 hold 339                     365
46           fe_clk    151                                    151
47           hclk      430                                    430
all          all       20,031 flip-flops                      21,134 flip-flops
============ ========= ====================================== ======================================

No chain ends on a synchronizer's first stage. The memories are not on the
chains, and their BIST ports are tied off inside the block (README, section
Memory and clock-cell map).

The shift mode is constrained as given in the following table.

========================= ================================ ================================
Item                      lanes4                           lanes8
========================= ================================ ================================
Shift clock               40 ns (25 MHz) into ``clk``,     same
                          ``fe_clk`` and ``hclk``
scan_en, test_mode        1 for the whole shift            same
Resets                    inactive (high) for the whole    same
                          shift
Scan ports                12.0 ns in and out, 30% of the   same
                          period
Other ports               their functional budgets         same
                          (section 9)
Longest chain             460 flip-flops, 18.4 us a load   483 flip-flops, 19.32 us a load
Shift setup slack, top    +20.03 ns (sign-off)             +20.04 ns (sign-off)
Shift hold slack, top     +0.105 ns (sign-off)             +0.118 ns (sign-off)
========================= ================================ ================================

A chip-level test tool should take the 48 chains as they are stitched, with
the lengths above, and not reorder them. The trees of the three clocks are
not balanced against each other, so a lockup latch must stand wherever the
tool joins chains of different clocks, or a block chain to a chip chain on
another clock. A capture with ``test_mode`` at 1 and ``scan_en`` at 0 is
not a mode of the constraints and was not timed. The tool should pulse one
clock per capture, or mask the flip-flops that receive a crossing between
clocks.

9 Port timing
=============

Each budget is the part of the period that the outside may use, counted
from the mean clock arrival at the block's registers of that clock. The
minimum is the earliest that the outside may change a signal after that
arrival. The budgets are given in the following table. They are the same in
both grades, and sign-off of the top met all of them in both modes at every
corner.

===================== ================================ ======== ====== ========= ======
Interface             Ports                            Clock    Mode   Max       Min
===================== ================================ ======== ====== ========= ======
samples, in           ``smp_valid``, ``smp_data``      fe_clk   both   7.3 ns    0 ns
decisions, in         ``dec_ready``                    clk      both   4.75 ns   0 ns
decisions, out        ``dec_valid``, ``dec_data``      clk      both   4.75 ns   0 ns
AHB-Lite, in          ``ahb_*`` inputs, ``hresetn``    hclk     both   5.0 ns    0 ns
AHB-Lite, out         ``ahb_*`` outputs                hclk     both   5.0 ns    0 ns
scan, chains 0 to 45  ``scan_in``, ``scan_out``        clk      func   2.19 ns   0 ns
scan, chain 46        ``scan_in``, ``scan_out``        fe_clk   func   4.883 ns  0 ns
scan, chain 47        ``scan_in``, ``scan_out``        hclk     func   3.0 ns    0 ns
scan, every chain     ``scan_in``, ``scan_out``        chain's  shift  12.0 ns   0 ns
===================== ================================ ======== ====== ========= ======

``rst_n`` and ``fe_rst_n`` are asynchronous and have no budget. The
constraints bound their path inside the block, from the port to the
synchronizers, by one core cycle (7.30 ns), or one shift period in shift
mode. The path of ``hresetn`` into the core domain is bound by one fabric
cycle from the port (Run record: clock trees of the top level).

The mean clock arrival at the top's registers, from which the budgets
count, is given in the following table as each grade's sign-off of the top
measured it.

========= ======= =========== ===========
Clock     Corner  lanes4      lanes8
========= ======= =========== ===========
clk       slow    2.258 ns    2.490 ns
clk       typ     1.424 ns    1.542 ns
clk       fast    0.942 ns    0.995 ns
fe_clk    slow    1.117 ns    1.093 ns
fe_clk    typ     0.704 ns    0.690 ns
fe_clk    fast    0.477 ns    0.467 ns
hclk      slow    1.253 ns    1.231 ns
hclk      typ     0.784 ns    0.778 ns
hclk      fast    0.521 ns    0.524 ns
========= ======= =========== ===========

In the eight-lane top the registers at the ports are clocked within
0.051 ns (``clk``, 45 registers), 0.025 ns (``fe_clk``, 103) and 0.021 ns
(``hclk``, 430) of that mean at the slow corner, against sign-off's limit of
0.5 ns. The eight-lane partition's port registers are within 0.084 ns of its
mean of 1.465 ns. The budgets of the chip's interfaces must be counted from
the mean of the grade that the chip takes.

The budgets hold with every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. The Liberty views give each pin's capacitance,
up to 0.34 pF (lanes4) and 0.38 pF (lanes8) on ``ahb_wdata`` with the
block's wire to its port buffer, and a limit of 0.30 pF on the outputs. A
chip that drives or loads the ports otherwise must time the interfaces
again with the views and its own wires.

10 Open points
==============

The open points listed with the sign-off configuration
(``signoff/pending``) are given in the following table by their keys. They
hold for both grades.

================ ==========================================================================
Key              Reason
================ ==========================================================================
ir-sources       The chip's bumps are not placed at this level, so the static drop is
                 bounded from both sides, once fed over every top strap and once fed
                 only at the TopMetal2 strap ends on the die edge and at the strap
                 crossings over the partitions (section 5.2). Chip integration must feed every TopMetal2
                 strap of both nets at its two ends or nearer the middle of the die, and
                 compute the drop again from its own feed points.
frame-mark       The frame mark is set on the first training symbol of each preamble
                 (specification, section 4.4). The deinterleaver that takes the decisions
                 must still agree to that meaning.
================ ==========================================================================

The sign-off DRC runs of both levels leave out the kit's density rules,
and the layouts carry no metal fill, so the chip must fill the block's area
and check density on the chip.

11 sky130 reference
===================

sky130 is kept as a synthesized reference of the whole design in each grade
and is not handed over. The same RTL is synthesized flat for both kits with
per-kit wrappers for the memories and clock gates, sky130 only at its
typical corner, where its memory macro alone is characterized. The
testbench runs at gate level on both netlists without delays, and
``make stream-compare`` compares their decision streams decision by
decision. ``make remap-check`` matches every memory and clock-gate instance
of both netlists to one row of the map and checks that every IHP BIST pin
is tied to 0, and ``make sky130-reference`` runs all of it. The results are
given in the following table (Run record: sky130 reference against the IHP
netlist, and Run record: sky130 reference at eight lanes).

================================ ============================ ============================
Figure                           lanes4                       lanes8
================================ ============================ ============================
decision streams                 equal in the 11 runs that    equal in the 11 runs that
                                 give decisions               give decisions
instances matched by the map     213 IHP, 216 sky130          212 IHP, 215 sky130
================================ ============================ ============================

The map by role, with cells and counts on each kit, is kept in the README
(section Memory and clock-cell map), and each hand-off set carries it with
its own grade's counts.
