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

Release 1.6 hands the block over in two speed grades, which ``make
signoff`` and ``make handoff`` build from a clean checkout of the commit
that its release record names. Both grades were laid out again for this release within
the outlines and pins of release 1.3, and their RTL is that of release 1.2.
Both grades come from the same sources, with the lane count set by the
define ``MLSE_LANES`` (specification, section 10). The grades are given in
the following table.

=========================== ========================== ==========================
Figure                      lanes4                     lanes8
=========================== ========================== ==========================
Transition lanes (LANES)    4                          8
Cycles per symbol           144 (1,051.2 ns)           80 (584.0 ns)
Symbol rate at 137 MHz      0.95 Msym/s                1.71 Msym/s
Layouts                     built for release 1.6      built for release 1.6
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

Release 1.7 draws the metal fill anew, so that every density rule of the
kit is met (section 4.3); the layouts are otherwise those of release 1.6.
Release 1.6 added the fill and changed the layouts in three
places: the reset trees (section 7), the balance of the partitions' clock
pins at the top (section 6) and the partition's routed repair. The figures
that these changes move are given from the runs that measured them. The
other figures of both grades are those of the layouts of release 1.5, from
each grade's sign-off runs, own checks and clock reports on them (Run
record: port buffers, first clock buffers and spare flip-flops), unless a
table names another run, and the release records give those of the clean
builds of releases 1.6 and 1.7. In the tables, "sign-off" names the sign-off run of the
level in its grade, that of ``mlse_branch`` or ``mlse_top`` for the
four-lane grade and that of ``mlse_branch_lanes8`` or ``mlse_top_lanes8``
for the eight-lane grade.
Timing is at the slow corner on sign-off's extraction, without fill,
unless a row names another corner.

The sign-off results of both grades on the layouts of release 1.5 are
given in the following table. Hold slack is taken at the fast corner.

=============================== ====================== ======================
Figure                          lanes4                 lanes8
=============================== ====================== ======================
``mlse_branch``, verdict        SIGNOFF PASS,          SIGNOFF PASS,
                                30 checks              30 checks
``mlse_top``, verdict           SIGNOFF PASS,          SIGNOFF PASS,
                                31 checks              31 checks
``mlse_branch``, setup slack    +0.316 ns              +0.445 ns
``mlse_branch``, hold slack     +0.055 ns              +0.048 ns
``mlse_top``, setup slack       +0.561 ns              +0.480 ns
``mlse_top``, hold slack        +0.030 ns              +0.023 ns
=============================== ====================== ======================

The figures are those of the whole runs of release 1.5's layouts in the
working build, which the clean build of the release commit repeats (Run
record: release 1.5). The check counts leave out the record check, which a
recording run skips, and ``make signoff`` and ``--release`` count 31 and
32.

The timing of the layouts of release 1.6 is given in the following table,
from sign-off's timing group on the working build, with hold at the fast
corner. The partitions' figures are those of Run record: partition setup
back to release 1.4.

=============================== ====================== ======================
Figure                          lanes4                 lanes8
=============================== ====================== ======================
``mlse_branch``, setup slack    +0.744 ns              +0.725 ns
``mlse_branch``, hold slack     +0.072 ns              +0.075 ns
``mlse_top``, setup slack       +0.766 ns              +0.683 ns
``mlse_top``, hold slack        +0.058 ns              +0.028 ns
=============================== ====================== ======================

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
   3,799.20 x 1,893.78 um for the four-lane grade and
   3,904.80 x 1,931.58 um for the eight-lane grade, with the pins of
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
itself, which the manifest points to. A set holds 32 files, 13 in each
level's folder. Chip integration needs the ``mlse_top`` files. The views of
each level are given in the following table.

=================== ================================ =========================================
View                File                             Use
=================== ================================ =========================================
GDS                 ``LEVEL.gds``                    layout with its cells, memories and
                                                     partitions, pins on datatype 2 and
                                                     fill on datatype 22 (section 4.3)
LEF abstract        ``LEVEL.lef``                    outline, pins with antenna data, supply
                                                     straps, obstructions
Liberty             ``LEVEL_slow.lib``,              timing model of the routed level, one
                    ``LEVEL_typ.lib``,               corner each, from that corner's own
                    ``LEVEL_fast.lib``               extraction, with clock insertion delays
Netlist             ``LEVEL.v``                      routed level with its scan chains
Spare cells         ``LEVEL.spares.csv``             every spare cell with its cluster, kind,
                                                     cell, place and clock net (section 10)
SPEF                ``LEVEL.slow_1p08V_125C.spef``,  sign-off's extraction of the routed
                    ``LEVEL.typ_1p20V_25C.spef``,    level at each RC corner: max RC, nominal,
                    ``LEVEL.fast_1p32V_m40C.spef``   min RC
SDC                 ``LEVEL.func.sdc``,              constraints of each of the three modes
                    ``LEVEL.shift.sdc``,             (section 7) with every port delay
                    ``LEVEL.capture.sdc``            resolved to a number and its reference
                                                     pin stated, generated from the working
                                                     constraints by ``flow/handoff_sdc.tcl``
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
table. The comparisons of the views with the routed levels are those of
each grade's own checks on the layouts of release 1.5, and so is the
comparison of the parasitics with sign-off's.

================================================ =================== ===================
Check                                            lanes4              lanes8            
================================================ =================== ===================
each net's capacitance and resistance against    6 files, within     6 files, within
sign-off's, ``make views-spef``                  1e-4 of each net    1e-4 of each net
partition's slow view against the routed         17 port groups,     16 port groups,
partition on sign-off's slow extraction,         worst 0.0023 ns     worst 0.0023 ns
``make views-compare``                           (``scan_out[7]``)   (``scan_out[4]``)
top through the partition views against flat     32 path groups,     32 path groups,
timing, paths between registers across the       within 0.001 ns     within 0.001 ns
partitions, slow and fast, ``make views-top``
================================================ =================== ===================

The views of the earlier flow took every corner from the router's one
nominal extraction, and on the layouts of release 1.0 its slow view was up
to 0.045 ns optimistic in the partition's setup requirements and 0.180 ns in
its clock-to-output delays (Run record: timing views from each corner's
extraction, sections 3 to 5).

``make signoff`` proves the routed netlists of both levels of both grades
equal to the RTL (``make mlse_branch-eq-final`` and ``make
mlse_top-eq-final``, the latter with the partitions and memories as boxes),
with ``scan_en`` at 0. All four were proved equal on the layouts of release
1.5. Sign-off's own check, with ``scan_en`` and ``test_mode`` at 0, proved
every output but ``scan_out`` and the next states, clocks and resets of
every register equal to the synthesized netlist at both levels of both
grades. The registers are 3,678 (lanes4) and 3,858 (lanes8) in the
partition, and 5,319 (lanes4) and 5,702 (lanes8) in the top.

The top's sign-off timing across the partition boundary rests on the
partition's Liberty views. Flat timing of both levels on sign-off's
extraction of release 1.5's layouts is given in the following table (``make flat-timing`` and
``make lanes8-flat-timing``). It counts the top's port budgets from the mean
clock arrival at the top's own registers, as sign-off of the top does.

============================ ============== ===================
Flat timing                  lanes4         lanes8            
============================ ============== ===================
setup, ``clk``               +0.561 ns      +0.481 ns
setup, ``fe_clk``            +2.165 ns      +0.937 ns
setup, ``hclk``              +1.472 ns      +1.160 ns
hold, fast corner            +0.030 ns      +0.023 ns
============================ ============== ===================

Some figures rest on an abstract or on a model of one corner, and they are
estimates. They are listed in the following table with the figure measured
in their place.

========================================= ============================ ========================================
Estimate                                  Rests on                     Measured in its place
========================================= ============================ ========================================
static drop (section 5.2)                 a source on every top strap  edge-fed, 0.07% and 0.54% (lanes4),
                                                                       0.10% and 0.68% (lanes8)
sky130 figures (section 12)               typical corner, synthesis    not measured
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
``mlse_branch`` die             1,879.68 x 729.54 um     1,932.48 x 744.66 um
``mlse_branch`` die area        1,371,302 um2            1,439,041 um2
``mlse_branch`` goal            at most 1,380,000 um2    at most 1,444,000 um2
``mlse_top`` die                3,799.20 x 1,893.78 um   3,904.80 x 1,931.58 um
``mlse_top`` die area           7,194,849 um2            7,542,434 um2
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
top, north     Metal4  86             1.44 um x = 1,830.72 to         x = 1,882.56 to         ``ahb_*``, ``hclk``,
                                              1,968.96 um             2,020.80 um             ``hresetn``, ``clk``,
                                                                                              ``rst_n``
top, west      Metal3  137            1.68 um y = 744.24 to           y = 759.36 to           ``smp_*``, ``fe_clk``,
                                              1,139.04 um             1,160.88 um             ``fe_rst_n``,
                                                                                              ``scan_en``,
                                                                                              ``test_mode``,
                                                                                              ``scan_in``
top, east      Metal3  62             1.68 um y = 744.24 to           y = 759.36 to           ``dec_*``, ``scan_out``
                                              1,139.04 um             1,160.88 um
partition,     Metal4  181 (lanes4),  0.96 um x = 1,670.40 to         x = 1,661.76 to         every signal port, in R0
south                  245 (lanes8)           1,857.60 um             1,910.40 um
============== ======= ============== ======= ======================= ======================= ==========================

The supply pins are the straps of section 5.1. The partition's pins are its
TopMetal1 straps, 25 ``VDD`` and 25 ``VSS`` at four lanes and 25 ``VDD`` and
26 ``VSS`` at eight lanes. Each top's LEF also gives two TopMetal1 shapes of
2.2 x 1.64 um, one at the north and one at the south edge, where the
TopMetal1 strap in the channel between the partitions reaches the die edge.
They belong to ``VSS`` at x = 1,907.30 to 1,909.50 um at four lanes and to
``VDD`` at x = 1,945.10 to 1,947.30 um at eight lanes. The strap is joined to
the TopMetal2 straps inside the block.

4.2 Keep-outs, layers and diodes
--------------------------------

The top's abstract obstructs Metal1 to TopMetal2 over the whole outline,
and the partition's obstructs Metal1 to TopMetal1, so the chip routes
nothing over the block and reaches its pins at the edges only. No halo
around the outline was set. Inside, the channel between the partitions
(x = 1,884.48 to 1,914.24 um at four lanes, 1,937.28 to 1,967.04 um at
eight) and the 15 um north strip hold no cells, and the memories keep 40 um
halos on their pin edges.

Signals are held to Metal1 to Metal5 at both levels, which the sign-off
routing check confirms, and the router left no signal wire on Metal1. The
partition's grid uses Metal5 and TopMetal1, and the top adds TopMetal2.

A diode (``sg13g2_antennanp``) stands beside each of the partition's 107
signal inputs, every input but ``clk``, in both grades, for the top's long
wires to them (Run record: routed branch partition to GDS). The top puts no
diode beside its own ports, and the router's antenna repair placed 32
diodes (four lanes) and 36 (eight lanes) on its long nets, some of them on
the ``scan_en`` and ``test_mode`` nets. Its LEF gives the gate area of every input and the
diffusion area of every output, and of each input where the router placed a
diode, against which the chip's router must check its wires into the block.
Both levels of both grades have no antenna violation at sign-off.

4.3 Fill
--------

The block arrives filled. Both levels carry fill on Activ, GatPoly,
Metal1 to Metal5, TopMetal1 and TopMetal2, drawn after the stream as plain
shapes on datatype 22 in each level's own top cell (specification, section
12): the kit's own fill procedure draws Activ and GatPoly, and the block's
own metal fill draws every metal, in pieces of 1 to 5 um (10 um on
TopMetal1 and TopMetal2) at least 1.0 um from drawn metal (3.0 um on
TopMetal1 and TopMetal2) and 0.6 um (3.0 um) apart. The partition is
filled in its own GDS, and the top's GDS holds the filled partition, whose
footprint the top's fill keeps off on every layer. Nothing else in the
stream changes, and the DEF, netlist, views and parasitics hold no fill.

The fill keeps off the areas given in the following table. The edge
distance of a layer is 1.6 um on Activ, 1.1 um on GatPoly, 1.5 um on
Metal1 and Metal2, 2.0 um on Metal3 to Metal5 and 3.05 um on TopMetal1 and
TopMetal2.

==================== ==================== =================================
Area                 Layers               Distance
==================== ==================== =================================
memory footprint     Activ, GatPoly,      2.0 um
                     Metal1 to Metal4
partition footprint  every layer          edge distance (top only)
pin shapes           the pin's layer      edge distance
die edge strip       every layer          edge distance inside the outline
TopMetal2 lanes      TopMetal2            3.0 um from the top's straps
                                          (partition only)
==================== ==================== =================================

The chip's fill must keep off the block's outline on every layer, since the
block is filled inside it, and may come up to the outline itself. The
chip's own wires into the block's pins keep the kit's distance to the
block's fill through the edge strip. Over each partition the top's
TopMetal2 straps run in lanes of 12.6 um every 37.8 um that the
partition's fill leaves open (specification, section 12.3). The top's
abstract obstructs TopMetal2 over the whole outline, so the chip's fill
must not enter these lanes either, and ``make lanes-check`` confirms that
every TopMetal2 shape of the routed top over a partition lies in a lane.

The densities that the block reaches are given in the following table,
from the kit's density deck in each level's sign-off drc (Run record: own
metal fill and density). Every global minimum and maximum of the kit is
met, and the deck finds no 800 um window outside its limits on either level
of either grade.

=========== ============ ============ ============ ============ ==============
Layer       Partition,   Top,         Partition,   Top,         Rule, %
            lanes4, %    lanes4, %    lanes8, %    lanes8, %
=========== ============ ============ ============ ============ ==============
Activ       35.85        35.82        35.87        35.83        35 to 55
GatPoly     24.12        23.07        24.12        23.10        at least 15
Metal1      37.75        37.93        37.49        37.78        35 to 60
Metal2      39.99        38.72        39.77        38.53        35 to 60
Metal3      40.60        38.93        40.20        38.62        35 to 60
Metal4      46.83        45.76        46.16        45.48        35 to 60
Metal5      48.91        47.34        48.66        47.15        35 to 60
TopMetal1   47.41        46.69        47.61        46.77        25 to 70
TopMetal2   34.90        42.12        34.38        41.32        25 to 70
=========== ============ ============ ============ ============ ==============

4.4 Timing with fill
--------------------

The Liberty views, the SPEF of the hand-off set and sign-off's timing are
all taken without fill, since sign-off extracts the routed database. The
fill's effect is measured apart by ``make fill-timing``, one of the own
checks (specification, section 5.10). It imports each level's fill into a
copy of its routed database, extracts it as floating fill objects and, as
an upper bound, as a grounded net, and times each level alone and the top
flat in every mode at the slow and fast corners. Every slack must be met
with both.

The check was run on the layouts of release 1.7 with the fill that their
fill stage draws. Its worst slack in the functional mode is given in the
following table, in ns, on the router's extraction, which differs from
sign-off's by up to 0.04 ns (``make fill-timing`` and
``make lanes8-fill-timing``, build/checks/fill_timing/fill_timing.rst of
each grade).

============ ============= ========== ========== ========== ==========
Level        Check, corner lanes4                lanes8
------------ ------------- --------------------- ---------------------
\            \             without    grounded   without    grounded
============ ============= ========== ========== ========== ==========
Partition    setup, slow   0.704      0.534      0.701      0.543
Partition    hold, fast    0.065      0.050      0.067      0.052
Top          setup, slow   0.737      0.705      0.651      0.443
Top          hold, fast    0.055      0.058      0.030      0.043
Flat top     setup, slow   0.704      0.534      0.655      0.356
Flat top     hold, fast    0.052      0.053      0.030      0.043
============ ============= ========== ========== ========== ==========

Grounded fill, the upper bound, costs at most 0.299 ns of setup, on the
flat eight-lane top's core clock from the top's core reset synchronizer
into a partition, and 0.015 ns of hold; floating fill costs about half as
much (partitions 0.607 and 0.599 ns, tops 0.714 and 0.523 ns). A chip that
times the block with its fill sees setup up to that much below the views'.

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
Length         3,799.20 um               3,904.80 um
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
power, ``mlse_branch``         19.73 mW         36.58 mW         sign-off
power, ``mlse_top``            95.89 mW         172.44 mW        sign-off
drop over every top strap,     0.07% (0.85 mV)  0.10% (1.18 mV)  sign-off
``mlse_branch``
drop over every top strap,     0.13% (1.55 mV)  0.14% (1.69 mV)  sign-off
``mlse_top``
edge-fed drop, ``mlse_branch`` 0.07% (0.87 mV)  0.10% (1.18 mV)  ``make edge-ir``
edge-fed drop, ``mlse_top``    0.54% (6.48 mV)  0.68% (8.22 mV)  ``make edge-ir``
edge-fed drop, both levels     0.61%            0.78%
limit                          1.5% a level,    1.5% a level,    specification
                               3% in all        3% in all
============================== ================ ================ ===============================

The edge-fed figures were measured on release 1.5's layouts. The first feed puts a source on every top strap, because the chip's bumps
are not placed at this level, and its figures are a lower bound. The
edge-fed run feeds the top only at both ends of each TopMetal2 strap, and
each partition where the top's TopMetal2 straps cross its TopMetal1. The
partition is run with the feed points of ``u_branch0`` and with those of
``u_branch2``, and the table gives the worse of the two. The eight-lane top
draws 1.8 times the four-lane power, because its symbols come 1.8 times as
often, and its edge-fed drop rises with it. The chip must give the feed
points it will provide (bump positions on the straps, or connections at
their ends), and the drop of both levels must then be computed again from
those points.

6 Clocks
========

The three clocks are asynchronous to each other, and every crossing
passes a synchronizer (specification, section 5.4), bound with no hold
check by one core or fabric cycle in ``func`` mode and by one shift period
in the other two. In the shift and capture modes all three ports carry the
25 MHz tester clock, each from a tester channel of its own. The clocks are
given in the following table, with a setup uncertainty of 3% of the period
(1.2 ns in the shift and capture modes).

========= ====== ======================= ================ ============ ========== ===================
Clock     Edge   Period, func            Shift, capture   Setup unc.   Hold unc.  Domain
========= ====== ======================= ================ ============ ========== ===================
clk       north  7.30 ns (137 MHz)       40 ns            0.219 ns     0.05 ns    core, partitions
fe_clk    west   16.276 ns (61.44 MHz)   40 ns            0.488 ns     0.05 ns    sample buffer write
hclk      north  10.0 ns (100 MHz)       40 ns            0.30 ns      0.05 ns    AHB-Lite registers
========= ====== ======================= ================ ============ ========== ===================

The insertion delay from each clock port to the registers' clock pins, and
the skew between those pins, are given in the following table. The
partitions' registers are sinks of ``clk``. The figures come from
``make clock-report`` and ``make lanes8-clock-report`` with sign-off's
extraction of each corner, on the layouts of release 1.5. Every delay
counts the clock port's first buffer (specification, section 5.7), which
takes 0.16 to 0.24 ns of it at the slow corner.

================= ======= ================== ========= ================== =========
Sinks             Corner  Delay, lanes4      Skew      Delay, lanes8      Skew
================= ======= ================== ========= ================== =========
clk, top          slow    2.167 to 2.355 ns  0.188 ns  2.482 to 2.630 ns  0.148 ns
clk, partitions   slow    2.171 to 2.375 ns  0.204 ns  2.201 to 2.413 ns  0.212 ns
fe_clk            slow    1.377 to 1.392 ns  0.016 ns  1.363 to 1.394 ns  0.031 ns
hclk              slow    1.256 to 1.300 ns  0.044 ns  1.229 to 1.291 ns  0.063 ns
clk, top          fast    0.945 to 1.015 ns  0.070 ns  1.013 to 1.097 ns  0.084 ns
clk, partitions   fast    0.942 to 1.026 ns  0.084 ns  0.924 to 1.025 ns  0.101 ns
fe_clk            fast    0.581 to 0.614 ns  0.033 ns  0.581 to 0.601 ns  0.020 ns
hclk              fast    0.521 to 0.554 ns  0.033 ns  0.554 to 0.581 ns  0.026 ns
================= ======= ================== ========= ================== =========

In release 1.5 the eight-lane partitions' registers sat 0.21 ns ahead of
the top's own at the slow corner (means 2.342 and 2.553 ns), because the
top balanced the partitions' clock pins to their latest register. Release
1.6 puts stages at each partition clock pin until the partitions' mean
register arrival lies within 0.05 ns of the top's on the layout's estimate
(specification, section 5.8). On sign-off's extraction of the layouts of
release 1.6 the partitions then sit 0.036 ns behind at eight lanes but
0.130 ns ahead at four lanes at the slow corner (``make clock-report``).
On the layouts of release 1.8, whose tops were laid out again, they sit
at the top's mean at four lanes (2.445 against 2.444 ns), and 0.125 ns
ahead at eight lanes (2.642 against 2.767 ns), where the top takes 931
hold buffers (Run record: register set against starts and resets).

The registers that each clock reaches are counted in the following table,
from the same reports.

================= ============== ==============
Sinks             lanes4         lanes8
================= ============== ==============
clk, top          4,766          5,155
clk, partitions   4 x 3,726      4 x 3,912
fe_clk            153            153
hclk              436            434
================= ============== ==============

The counts hold the spare flip-flops. The partitions' clock pins are
reached within 19 ps of each other in both grades, and their registers
then sit behind the pin as given in the following table, from the same
reports.

============================== ======================= =======================
Figure                         lanes4                  lanes8
============================== ======================= =======================
partitions' clock pins, slow   0.701 ns                0.794 to 0.813 ns
partitions' clock pins, fast   0.310 ns                0.323 to 0.332 ns
registers behind the pin, slow 1.470 to 1.674 ns       1.407 to 1.600 ns
skew inside a partition, slow  0.204 ns                0.192 ns
============================== ======================= =======================

The four-lane partition's skew rose in release 1.5 with its placement and
was kept, at a cost of hold buffers on its input registers (specification,
section 5.8). The partitions of release 1.6 give 0.180 ns (lanes4) and
0.177 ns (lanes8) at sign-off (Run record: partition setup back to release
1.4).

The constraints limit the slew at every pin of the clock networks to
0.25 ns at every corner (specification, section 5.6). ``make clock-slew``
measures it at every pin of the trees with sign-off's extraction, at each
corner in the ``func``, ``shift`` and ``capture`` modes, and finds every pin
under it. The worst slew at the slow corner, the same in all three modes,
is given in the following table. The worst pins of the top's ``clk`` were
the memory branches' second stages, at the end of their first 900 um hop.
Release 1.6 takes a repeater at least every 700 um on these branches,
since an 840 um hop down the eight-lane top's north channel reached
0.259 ns.

======================================== =========== ===========
Pins                                     lanes4      lanes8
======================================== =========== ===========
top, ``clk``                             0.208 ns    0.235 ns
top, ``fe_clk``                          0.161 ns    0.147 ns
top, ``hclk``                            0.159 ns    0.156 ns
partition, ``clk``                       0.182 ns    0.165 ns
======================================== =========== ===========

Sign-off gives the registers' clock pins at most 84 ps at the typical
corner in both grades, against its limit of 150 ps.

The memories' clock pins have branches of their own that arrive ahead of
the registers' mean, which adds read time and eases the macros' address
and data hold (specification, section 6). The lead at the slow corner on
extracted wires is given in the following table, from the same reports,
with the lead that the layout aims at. The register tree of ``fe_clk`` is
delayed at its root so that its memories can lead it.

===================================== ======= ================ ================ ========
Memories                              Clock   lanes4           lanes8           Aim
===================================== ======= ================ ================ ========
tap memories, 3 per partition         clk     0.47 to 0.59 ns  0.45 to 0.57 ns  0.50 ns
survivor and sample buffer read side  clk     0.46 to 0.60 ns  0.48 to 0.56 ns  0.50 ns
sample buffer write side              fe_clk  0.73 to 0.74 ns  0.69 to 0.74 ns  0.75 ns
===================================== ======= ================ ================ ========

The clock reports also give the insertion delay and stage count of every
memory branch and of the registers behind every clock gate.

The block builds its trees from its clock ports, where the chip's tree
ends. At each clock pin the chip must give the following.

* A drive at least as strong as ``sg13g2_buf_4``, which the constraints put
  on every input. Each clock pin drives one first buffer beside it, and the
  slow Liberty view, written from the slow extraction, gives the pins 11 fF
  (``clk``), 5 fF (``fe_clk``) and 6 fF (``hclk``) at four lanes, and 9 fF,
  7 fF and 7 fF at eight lanes.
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

* In ``func`` mode each reset is held low for at least four cycles of the
  slowest clock that takes it through a synchronizer: 70 ns for ``rst_n``,
  40 ns for ``fe_rst_n`` and three ``hclk`` cycles for ``hresetn``. The
  clocks must run meanwhile, because that time covers the two-stage
  synchronizers of every domain the reset reaches.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
  requires, and the slave accepts a transfer in the first cycle after.
* The resets may be applied alone or together, in any order. The register
  set is sent to the core once after the later release of ``rst_n`` and
  ``hresetn``.
* After ``rst_n`` or ``hresetn`` the detector starts no symbol before a
  write of 1 to CTRL.LOAD (Ports, Registers and Rules, section 4). A start
  whose transfer a core reset cuts is lost and must be requested again.
* No port accepts a transfer while the logic behind it is in reset, as
  that logic sees the reset. The sample port's write side sees ``rst_n``
  through a synchronizer that starts at "running" when ``fe_rst_n``
  releases: a word offered at the first two ``fe_clk`` edges after
  ``rst_n`` falls is handled as if the core were running, and a full
  buffer then drops it and sets the overflow flag. Other samples offered
  in a reset are dropped without an overflow. After ``fe_rst_n`` rises,
  the first word taken is the one offered at the third ``fe_clk`` edge, or
  the first in test mode; when ``rst_n`` rises before that edge, words are
  taken from it (Ports, Registers and Rules, section 2).

The block has three timing modes, ``func``, ``shift`` and ``capture``
(specification, section 5.2), which the two test inputs select as given in
the following table. ``capture`` is the scan capture between the load and
the unload of the chains, with every clock at the shift period. Both inputs
are constant within a mode.

=========== ====== ======= ========= ======================================================
Input       func   shift   capture   Effect at 1
=========== ====== ======= ========= ======================================================
test_mode   0      1       1         takes ``rst_n`` and ``fe_rst_n`` past their own reset
                                     synchronizers, straight to the clear pins
scan_en     0      1       0         selects every flip-flop's scan input and opens every
                                     clock gate
=========== ====== ======= ========= ======================================================

In the routed DEF of each grade, every reset input, ``scan_en`` and
``test_mode`` meets one buffer of the block near its pin (specification,
section 5.7). At the top the north edge's buffers stand in the top of the
north channel, so the last of them stand up to 200 um below their pins.
The slow Liberty view of release 1.5 gives the pins the loads in the
following table.

=========== =========== ===========
Input       lanes4      lanes8
=========== =========== ===========
rst_n       37 fF       8 fF
fe_rst_n    3 fF        3 fF
hresetn     41 fF       70 fF
scan_en     20 fF       18 fF
test_mode   19 fF       19 fF
=========== =========== ===========

Behind those buffers, and behind the synchronizers and the test-mode
multiplexer of the core reset, release 1.6 distributes every reset by a
buffer tree that the layout plans and no repair changes (specification,
section 5.9). The trees' stages from the root's driver to the registers
and the worst recovery and removal slack of the ``func`` mode over the
three corners are given in the following table (Run record: planned reset
trees). The reset rules above are unchanged.

======================= =============== =============== =============== ===============
Tree                    Partition,      Top, lanes4     Partition,      Top, lanes8
                        lanes4                          lanes8
======================= =============== =============== =============== ===============
``rst_n``               8 or 9 stages   none            8 or 9 stages   none
Core reset              none            10 to 13        none            12 to 16
Front-end reset         none            4 to 6          none            4 to 8
``hresetn``             none            8 or 9          none            8
Recovery slack          +0.790 ns       +2.254 ns       +0.783 ns       +1.928 ns
Removal slack           +0.415 ns       +0.422 ns       +0.423 ns       +0.409 ns
======================= =============== =============== =============== ===============

The layout tool's crosstalk estimate names no reset net at any level
(``make crosstalk-table``).

8 Scan
======

Every flip-flop of the block is on one of 48 chains, and each chain holds
the flip-flops of one clock. Chain n runs from ``scan_in[n]`` on the west
edge to ``scan_out[n]`` on the east edge, and partition r holds chains 8r
to 8r+7 in both grades. The chains are given in the following table, from
the stitching reports of both levels. The scan shift of the routed netlists
(``make scan-shift-branch scan-shift-top SCAN_STAGE=final``, in the own
checks of both grades) measured every length as listed. The chains hold
the spare flip-flops since release 1.5 (section 10.1).

============ ========= ====================================== ======================================
Chains       Clock     lanes4                                 lanes8
============ ========= ====================================== ======================================
0 to 31      clk       465 or 466, chains 8r and 8r+4 hold    489 (3,912 a partition)
                       465 (3,726 a partition)
32 to 45     clk       340 or 341, chains 34, 36, 38, 41,     368 or 369, chains 36, 41 and 45 hold
                       43 and 45 hold 341                     369
46           fe_clk    153                                    153
47           hclk      436                                    434
all          all       20,259 flip-flops                      21,390 flip-flops
============ ========= ====================================== ======================================

No chain ends on a synchronizer's first stage. The memories are not on the
chains, and their BIST ports are tied off inside the block (README, section
Memory and clock-cell map).

The shift and capture modes are constrained as given in the following
table. The slacks are the worst of the three corners.

========================= ================================ ================================
Item                      lanes4                           lanes8
========================= ================================ ================================
Clocks                    40 ns (25 MHz) into ``clk``,     same
                          ``fe_clk`` and ``hclk``
scan_en, test_mode        held for the whole shift or      same
                          capture (section 7)
Resets                    inactive (high) for the whole    same
                          shift, in capture as
                          specification section 5.2 gives
Scan ports                12.0 ns in and out, 30% of the   same
                          period
Other ports               their functional budgets         same
                          (section 9)
Longest chain             466 flip-flops, 18.64 us a load  489 flip-flops, 19.56 us a load
Shift setup slack, top    +23.09 ns (sign-off)             +23.08 ns (sign-off)
Shift hold slack, top     +0.030 ns (sign-off)             +0.023 ns (sign-off)
Capture setup slack, top  +23.09 ns (sign-off)             +23.08 ns (sign-off)
Capture hold slack, top   +0.030 ns (sign-off)             +0.023 ns (sign-off)
========================= ================================ ================================

A chip-level test tool should take the 48 chains as they are stitched, with
the lengths above, and not reorder them. The trees of the three clocks are
not balanced against each other, so a lockup latch must stand wherever the
tool joins chains of different clocks, or a block chain to a chip chain on
another clock.

A capture is timed as the mode ``capture`` of section 7. Its paths within
a domain are timed as in ``func``, and the crossings between domains stay
asynchronous, bounded by one shift period with no hold check. The tester
must therefore pulse one clock per capture cycle, or mask the flip-flops
that receive a crossing. The constraints hold ``scan_en`` by case analysis
in every mode, so its change between shift and capture is not timed, and
the tester changes it only while the clocks are stopped (specification,
section 5.2).

9 Port timing
=============

Each budget is the part of the period that the outside may use, counted
from the mean clock arrival at the block's registers of that clock. The
minimum is the earliest that the outside may change a signal after that
arrival. The budgets are given in the following table. They are the same in
both grades, and sign-off of the top met all of them in each of the three
modes at every corner.

===================== ================================ ======== ========= ========= ======
Interface             Ports                            Clock    Mode      Max       Min
===================== ================================ ======== ========= ========= ======
samples, in           ``smp_valid``, ``smp_data``      fe_clk   all       7.3 ns    0 ns
decisions, in         ``dec_ready``                    clk      all       4.75 ns   0 ns
decisions, out        ``dec_valid``, ``dec_data``      clk      all       4.75 ns   0 ns
AHB-Lite, in          ``ahb_*`` inputs, ``hresetn``    hclk     all       5.0 ns    0 ns
AHB-Lite, out         ``ahb_*`` outputs                hclk     all       5.0 ns    0 ns
scan, chains 0 to 45  ``scan_in``, ``scan_out``        clk      func      2.19 ns   0 ns
scan, chain 46        ``scan_in``, ``scan_out``        fe_clk   func      4.883 ns  0 ns
scan, chain 47        ``scan_in``, ``scan_out``        hclk     func      3.0 ns    0 ns
scan, every chain     ``scan_in``, ``scan_out``        chain's  shift,    12.0 ns   0 ns
                                                                capture
===================== ================================ ======== ========= ========= ======

``rst_n`` and ``fe_rst_n`` are asynchronous and have no budget. The
constraints bound their path inside the block, from the port to the
synchronizers, by one core cycle (7.30 ns) in ``func`` mode and by one
shift period in the shift and capture modes. The path of ``hresetn`` into
the core domain is bound by one fabric cycle from the port (Run record:
clock trees of the top level).

The mean clock arrival at the top's registers, from which the budgets
count, is given in the following table as each grade's sign-off of the top
measured it.

========= ======= =========== ===========
Clock     Corner  lanes4      lanes8
========= ======= =========== ===========
clk       slow    2.011 ns    2.320 ns
clk       typ     1.257 ns    1.462 ns
clk       fast    0.827 ns    0.978 ns
fe_clk    slow    1.126 ns    1.145 ns
fe_clk    typ     0.710 ns    0.725 ns
fe_clk    fast    0.484 ns    0.495 ns
hclk      slow    1.236 ns    1.302 ns
hclk      typ     0.772 ns    0.818 ns
hclk      fast    0.505 ns    0.548 ns
========= ======= =========== ===========

Sign-off measures how far from that mean the registers at the ports are
clocked, against its limit of 0.5 ns. The spreads at the slow corner are
given in the following table. Those of the partition are counted from its
own mean arrival, 1.463 ns (lanes4) and 1.653 ns (lanes8).

============================ ===================== =====================
Port registers               lanes4                lanes8
============================ ===================== =====================
top, ``clk``, 45 registers   0.029 ns              0.163 ns
top, ``fe_clk``, 103         0.007 ns              0.027 ns
top, ``hclk``, 430           0.031 ns              0.021 ns
partition, ``clk``           0.082 ns              0.168 ns
============================ ===================== =====================

The budgets of the chip's interfaces must be counted from the mean of the
grade that the chip takes.

The budgets hold with every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. The Liberty views give each pin's capacitance,
among the functional ports up to 0.34 pF (lanes4) and 0.36 pF (lanes8) on
``ahb_wdata`` with the block's wire to its port buffer, and a limit of
0.30 pF on the outputs. The test inputs are given in section 7. A chip that
drives or loads the ports otherwise must time the interfaces again with the
views and its own wires.

10 Spare cells and metal-only changes
=====================================

10.1 Spare cells
----------------

Every level carries clusters of spare cells for fixes after the base masks
are ordered (specification, section 11). A cluster holds 15 spare cells
(inverters, NAND2, NOR2, AOI21, OAI21, 2:1 multiplexers, XOR2, buffers and
two scan flip-flops with reset) and its own tie cells. The following table
gives where the clusters of each level stand.

=========== ========= ======= =====================================================
Level       Grade     Count   Clusters
=========== ========= ======= =====================================================
mlse_branch lanes4    24      3 in the tap store control, 3 in the LMS update,
                              18 on a 180 um lattice over the standard cells
mlse_top    lanes4    18      2 each in the AHB-Lite registers, the register-set
                              crossing, the sequencer and the decision queue,
                              10 on a 260 um lattice along the band
mlse_branch lanes8    27      as at four lanes, 21 on the 180 um lattice
mlse_top    lanes8    20      as at four lanes, 12 on a 200 um lattice
=========== ========= ======= =====================================================

Each set lists every spare cell of a level in ``LEVEL.spares.csv`` with its
cluster, kind, cell, place in microns, orientation and, for a flip-flop,
the clock net that its CLK pin is on, its clock port, reset net, scan
enable net and its neighbours on the chain. A query by name finds them by
kind and cluster (``spare_c07_*``, ``spare_*_mux2_*``). Gate inputs are
tied low through the cluster's own tie cells (nets
``spare_<cluster>_lo_<n>``), and every gate output is open. A flip-flop's D
is tied low. It is a clock-tree sink of its domain (clk in the partition;
clk, fe_clk and hclk in the top), its RESET_B sits on a leaf of its
domain's reset tree and its SCE on the scan enable tree, and it is on a
scan chain of its clock. A fix that uses it as a register connects only D
and Q. All spare and tie cells are fixed.

10.2 Metal-only changes
-----------------------

A change is written as a file of plain statements, one to a line, with
comments after ``#``:

==================================== ============================================
Statement                            Effect
==================================== ============================================
``net NAME``                         creates an empty net
``disconnect INSTANCE/PIN``          takes a pin off its net
``connect INSTANCE/PIN NET``         puts a pin on a net, off any net it was on
``chain SOURCE SINK``                declares that SINK follows SOURCE on a scan
                                     chain after the change
==================================== ============================================

Any other statement is refused, among them any that adds, moves, resizes or
removes a cell. The input check (``scripts/eco_check.py``) also refuses an
instance, pin or net that does not exist, a supply pin, a pin of a cell
that is no spare other than an input, an input left open, and a net left
with no driver or with two. The repository holds a failing case of each
refusal (``tests/cases/eco_*``, ``make eco-cases``).

``make LEVEL-eco-change ECO=eco/NAME.eco`` (with ``GRADE=lanes8`` for the
eight-lane grade) applies a change to the routed level in the build. It
reconnects the pins, takes the used spare pins off their ties (the tie
cells stay), takes the wires of every touched net away and routes them
again by an incremental global and detailed route, with every cell and
filler cell in its place. The variant keeps the fill of the routed level.
Metal fill is taken off only where the change's new or changed wires and
vias come within the wire distance, and the level's own metal fill runs
again inside that area alone, with the rest of the base fill in place. The
Activ and GatPoly fill stay as in the base. It writes the database, DEF, netlist, parasitics and GDS
of the variant to ``build/eco/NAME/LEVEL/`` with a report (``eco.rpt``) of
the cells and nets touched, the nets rerouted, router markers, antenna
violations and slack before and after. It fails where a cell was added,
moved, resized or removed. It then traces the scan chains of the variant
(``scan_trace.rpt``) and refuses a change that alters a chain or moves a
scan enable pin off its tree, unless the change's ``chain`` statements
declare the new chains (specification, section 11.4). A declared chain
keeps the rules of stitching. It holds at most 500 flip-flops of the
chain's clock and ends at the ``scan_out`` port of its index, not on the
first stage of a synchronizer, the chains of one clock differ in length by
at most one, and every flip-flop stays on a chain. An SCE pin is followed
only to the driver of its scan enable tree, so a pin moved to another leaf
of the same tree is not refused. A refused variant is moved to
``refused/`` in its folder. The traced chains go to
``scan_chains.txt`` and the spares that the change used to
``spares_used.txt``. The following targets judge a variant further, each
with the same ``ECO``.

=============================== ================================================
Target                          Check
=============================== ================================================
``LEVEL-eco-eq``                the variant's netlist proved equal to the RTL,
                                which a functional fix changes first
``LEVEL-eco-spare-check``       the spare check, with the used spares held only
                                to the flip-flop rules
``LEVEL-eco-scan-shift``        the scan shift on the variant's netlist against
                                its traced chains, run by ``LEVEL-eco-change``
                                itself where the change declares chains
``LEVEL-eco-base-compare``      the base layers of the variant's GDS against
                                those of the routed level, every datatype
                                flat by XOR, so the Activ and GatPoly fill is
                                compared too, and text labels are not
=============================== ================================================

The chain rule is tried by ``make eco-chain-cases``, which makes each
change under ``tests/cases/eco_chain_*`` on the routed partition, and the
base-layer comparison by ``make base-layers-cases`` on small generated
layouts.

A chip team that holds only a hand-off set runs the same steps on its own
database of the block: it reconnects spare pins, removes the wires of the
touched nets and routes those nets again, keeping every cell and filler
cell where it is. It takes the block's metal fill off beside the new and
changed wires and vias only, fills that area again with a metal fill that
keeps the rules of section 4.3, and compares the base layers of the old and
new GDS. The
repository's flow is the reference for the order of these steps.

11 Open points
==============

The open points listed with the sign-off configurations
(``signoff/pending``) are given in the following table by their keys. They
hold for both grades.

==================================== ========================================================================
Key                                  Reason
==================================== ========================================================================
ir-sources                           The chip's bumps are not placed at this level, so the static drop is
                                     bounded from both sides, once fed over every top strap and once fed only
                                     at the TopMetal2 strap ends on the die edge and at the strap crossings
                                     over the partitions (section 5.2). Chip integration must feed every
                                     TopMetal2 strap of both nets at its two ends or nearer the middle of the
                                     die, and compute the drop again from its own feed points.
frame-mark                           The frame mark is set on the first training symbol of each preamble
                                     (specification, section 4.4). The deinterleaver that takes the decisions
                                     must still agree to that meaning.
==================================== ========================================================================

The sign-off drc of both levels runs the kit's density rules on the filled
layouts, and the top's leaves out the kit's extra rules, which the
partition's keeps (section 4.3).

12 sky130 reference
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
