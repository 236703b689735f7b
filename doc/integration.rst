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

The layouts handed over are those of release 1.1, commit 766bc27.
``make signoff`` from a clean checkout of the release commit built them,
and both levels gave SIGNOFF PASS on them (runs/2026-12-24_release_1.1.rst).
Figures are from that build: from the sign-off runs at the slow corner on
extracted wires, or from the project's checks that ``make signoff`` runs
after them, unless a table names another run.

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

2 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL/`` from the routed databases, with the README, these
notes and the sky130 synthesis report beside them, a manifest
(``MANIFEST.rst``) that names every file, its use and the commit that built
it, and ``SHA256SUMS``. The scripts of every stage are the repository
itself, which the manifest points to. Chip integration needs the
``mlse_top`` files. The views are given in the following table.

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
1 ps, which ``make handoff`` checks for each level and mode. The working
constraints in ``constraints/`` compute the port delays from the mean
clock arrival with a procedure of the sign-off installation, so they serve
only on a machine that has it.

Each corner's Liberty view is written from that corner's own extraction of
the routed level. OpenROAD extracts the routed DEF with the platform's rules
and the technology LEF's via resistances, and scales every capacitance by
1.12 at the slow corner and by 0.88 at the fast one, resistance unchanged,
as sign-off does. The router then writes the view from that SPEF, one corner
a session. The following table compares these views with those of the
earlier flow, which took every corner from the router's one nominal
extraction. The figures were measured on the layouts of release 1.0 (Run
record: timing views from each corner's extraction, sections 3 to 5). On the
layouts of release 1.1, ``make views-compare`` found the slow view within
0.0013 ns of the routed partition at every port, and ``make views-top`` found
the 32 path groups across the partitions within 0.003 ns of flat timing at
the slow and fast corners.

================================================ =================== ===================
Comparison                                       Nominal extraction  Corner extraction
================================================ =================== ===================
each net's capacitance and resistance against    3% more C and 23%   within 1e-5 of
sign-off's, ``make views-spef``                  of R in total (typ) each net
partition's slow view against the routed         up to 0.045 ns      within 0.001 ns
partition on sign-off's slow extraction, setup
requirement of each port group,
``make views-compare``
same, clock-to-output delay of each port group   up to 0.180 ns      within 0.002 ns
top through the partition views against flat     up to 0.065 ns      within 0.003 ns
timing, paths between registers across the
partitions, slow and fast, ``make views-top``
================================================ =================== ===================

The routed netlists were proved equal to the RTL (``make mlse_branch-eq-final``
and ``make mlse_top-eq-final``, the latter with the partitions and memories
as boxes).

Some figures rest on an abstract or on a model of one corner, and they are
estimates. They are listed in the following table with the figure measured
in their place.

========================================= ============================ ========================================
Estimate                                  Rests on                     Measured in its place
========================================= ============================ ========================================
static drop (section 4)                   a source on every top strap  edge-fed, 0.09% and 0.52%
sky130 figures (section 10)               typical corner, synthesis    not measured
========================================= ============================ ========================================

The top's sign-off timing across the partition boundary rests on the
partition's Liberty views, which now agree with flat timing as given above.
``make flat-timing`` on sign-off's extraction gave +0.323 ns (``clk``),
+3.267 ns (``fe_clk``) and +1.246 ns (``hclk``) of setup slack at the slow
corner and +0.105 ns of hold slack at the fast corner. The clock slew at the
memories' pins, which an earlier estimate took from the typical corner, is
now measured at every corner (section 5).

3 Outline
=========

3.1 Sizes and pins
------------------

The sizes of both levels are given in the following table, against the
outline goals locked in the sign-off limits, from the closing sign-off.

=============== ============================ ============================
Figure          mlse_branch                  mlse_top
=============== ============================ ============================
Die             1869.60 x 721.98 um          3779.04 x 1878.66 um
Die area        1,349,814 um2                7,099,531 um2
Goal            at most 1,380,000 um2        at most 7,260,000 um2
=============== ============================ ============================

The pins are given by edge in the following table, as the LEF abstracts
place them. Every signal pin is 0.20 um wide and 0.72 um deep on the die
edge, and the pitch is the least distance between pin centres. The
partition's supply pins are its 24 ``VDD`` and 25 ``VSS`` TopMetal1 straps.

============= ========= ===== ======================= ======= ====================================
Edge          Layer     Pins  Span                    Pitch   Ports
============= ========= ===== ======================= ======= ====================================
top, north    Metal4    86    x = 1820.64-1958.88 um  1.44 um ``ahb_*``, ``hclk``, ``hresetn``,
                                                              ``clk``, ``rst_n``
top, west     Metal3    137   y = 735.84-1130.64 um   1.68 um ``smp_*``, ``fe_clk``,
                                                              ``fe_rst_n``, ``scan_en``,
                                                              ``test_mode``, ``scan_in``
top, east     Metal3    62    y = 735.84-1130.64 um   1.68 um ``dec_*``, ``scan_out``
top, supply   TopMetal2 2     25 straps per net       75.6 um ``VDD``, ``VSS`` (section 4)
partition, S  Metal4    181   x = 1663.58-1850.78 um  0.96 um every signal port, in R0
============= ========= ===== ======================= ======= ====================================

3.2 Keep-outs, layers and diodes
--------------------------------

The top's abstract obstructs Metal1 to TopMetal2 over the whole outline,
and the partition's obstructs Metal1 to TopMetal1, so the chip routes
nothing over the block and reaches its pins at the edges only. No halo
around the outline was set. Inside, the channel between the partitions
(x = 1874.40 to 1904.16 um) and the 15 um north strip hold no cells, and
the memories keep 40 um halos on their pin edges.

Signals are held to Metal1 to Metal5 at both levels, which the sign-off
routing check confirms, and the router left no signal wire on Metal1. The
partition's grid uses Metal5 and TopMetal1, and the top adds TopMetal2.

A diode (``sg13g2_antennanp``) stands beside each of the partition's 107
signal inputs, every input but ``clk``, for the top's long wires to them
(runs/2026-12-23_mlse_branch_final.rst). The top puts no diode at its own
ports. Its LEF gives the gate area of every input and the diffusion area of
every output, and of each input where the router placed a diode, against
which the chip's router must check its wires into the block. Both levels
have no antenna violation at sign-off.

4 Power
=======

4.1 Supplies and grid
---------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
memories' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to them
inside. The grid is given in the following table, from the layout settings
and the final DEF of each level.

=========== =========== ======== ============== ===================================
Layer       Direction   Width    Pitch per net  Where
=========== =========== ======== ============== ===================================
Metal1      along rows  0.44 um  every row      both levels, rails
Metal5      east-west   2.2 um   20.0 um        both levels, over the memories
TopMetal1   north-south 2.2 um   75.6 um        both levels, the partition's pins
TopMetal2   east-west   2.2 um   75.6 um        top, edge to edge, the block's pins
=========== =========== ======== ============== ===================================

The chip grid must meet the 50 TopMetal2 straps of the top. The first
``VSS`` strap is centred at y = 17.38 um and the first ``VDD`` strap at
y = 55.18 um, and each net repeats every 75.6 um up to y = 1831.78 um
(``VSS``) and 1869.58 um (``VDD``). TopMetal2 is the kit's top metal and
the abstract obstructs it over the block, so the chip feeds the straps at
their ends on the west and east edges or at bumps placed on them.

4.2 Static drop
---------------

The specification shares its 3% static drop as 1.5% in the partition and
1.5% in the top, since their drops add, so the chip's own grid up to the
straps is outside that budget. The drop is given in the following table
for the two feeds.

==================== ================ ================ ========== ========================
Feed                 mlse_branch      mlse_top         Sum        Run
==================== ================ ================ ========== ========================
every top strap      0.09% (1.11 mV)  0.10% (1.20 mV)  0.19%      sign-off
edge-fed             0.09% (1.13 mV)  0.52% (6.25 mV)  0.61%      ``make edge-ir``
limit                1.5%             1.5%             3%         specification
==================== ================ ================ ========== ========================

The first feed puts a source on every top strap, because the chip's bumps
are not placed at this level, and its figures are a lower bound. The
edge-fed run feeds the top only at both ends of each TopMetal2 strap, and
each partition where the top's TopMetal2 straps cross its TopMetal1. The
chip must give the feed points it will provide (bump positions on the
straps, or connections at their ends), and the drop of both levels must
then be computed again from those points.

5 Clocks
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
partitions' registers are sinks of ``clk``.

================= ======= ============== ============== ============ ==========
Sinks             Corner  Delay, least   Delay, most    Skew         Sinks
================= ======= ============== ============== ============ ==========
clk, top          slow    2.165 ns       2.373 ns       0.208 ns     4,738
clk, partitions   slow    2.130 ns       2.274 ns       0.144 ns     4 x 3,678
fe_clk            slow    1.072 ns       1.141 ns       0.070 ns     151
hclk              slow    1.236 ns       1.311 ns       0.075 ns     430
clk, top          fast    0.888 ns       0.995 ns       0.108 ns     4,738
clk, partitions   fast    0.883 ns       0.953 ns       0.070 ns     4 x 3,678
fe_clk            fast    0.445 ns       0.495 ns       0.050 ns     151
hclk              fast    0.507 ns       0.537 ns       0.031 ns     430
================= ======= ============== ============== ============ ==========

The figures come from ``make clock-report`` on the layouts of release 1.1,
with sign-off's extraction of each corner. The partitions' clock pins are
reached within 8 ps of each other (0.649 to 0.656 ns slow, 0.265 to
0.273 ns fast), and their registers then sit 1.48 to 1.62 ns (slow) behind
the pin, with 0.137 ns of skew inside each partition.

The constraints limit the slew at every pin of the clock networks to
0.25 ns at every corner (specification, section 5.6). ``make clock-slew``
measures it on the layouts handed over at every pin of the trees, at each
corner and mode with sign-off's extraction: the worst is 0.224 ns at the
slow corner, at the input of a repeater on a memory branch of ``clk`` at the
top, and 0.169 ns in the partition. At the registers' clock pins the worst
is 0.133 ns at the slow corner (Run record: clock slew limit).

The memories' clock pins have branches of their own that arrive ahead of
the registers' mean, which adds read time and eases the macros' address
and data hold (specification, section 6). The lead at the slow corner on
extracted wires is given in the following table, from the same report.
The register tree of ``fe_clk`` is delayed at its root so that its memories
lead as the core's do.

===================================== ======= ============= ============================================
Memories                              Clock   Lead          Run
===================================== ======= ============= ============================================
tap memories, 3 per partition         clk     0.50-0.59 ns  clock report, release 1.1
survivor and sample buffer read side  clk     0.59-0.66 ns  clock report, release 1.1
sample buffer write side              fe_clk  0.48-0.52 ns  clock report, release 1.1
===================================== ======= ============= ============================================

The block builds its trees from its clock ports, where the chip's tree
ends. At each clock pin the chip must give the following.

* A drive at least as strong as ``sg13g2_buf_4``, which the constraints put
  on every input. The slow Liberty, written from the slow extraction, gives
  the pins 130 fF (``clk``), 23 fF (``fe_clk``) and 109 fF (``hclk``). With
  that drive the trees see at most 0.19 ns of slew at the slow corner where
  the ``hclk`` wire enters the band, and 0.224 ns on the memory branches of
  ``clk`` (``make clock-slew``).
* An edge balanced against the block's registers, whose insertion delay the
  Liberty views state. Any difference from the block's mean arrival adds to
  or takes from the budgets of section 8.
* Jitter within the uncertainty that the block was signed off with.

6 Resets and test inputs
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
a mode and meet logic at the port without a buffer
(runs/2026-12-23_mlse_top_electrical.rst). The slow Liberty gives
``test_mode`` 0.27 pF and ``scan_en`` 47 fF.

=========== ====== ======= ======================================================
Input       func   shift   Effect at 1
=========== ====== ======= ======================================================
test_mode   0      1       takes ``rst_n`` and ``fe_rst_n`` past their own reset
                           synchronizers, straight to the clear pins
scan_en     0      1       selects every flip-flop's scan input and opens every
                           clock gate
=========== ====== ======= ======================================================

7 Scan
======

Every flip-flop of the block, 20,031 in all, is on one of 48 chains, and
each chain holds the flip-flops of one clock. Chain n runs from
``scan_in[n]`` on the west edge to ``scan_out[n]`` on the east edge. The
chains are given in the following table, from the stitching reports of
both levels. The scan shift of the routed netlists in the release build
(``make scan-shift-branch scan-shift-top SCAN_STAGE=final``)
measured every length as listed.

============ ========= =============== ==============================================
Chains       Clock     Length          Flip-flops
============ ========= =============== ==============================================
0 to 31      clk       459 or 460      partition r holds chains 8r to 8r+7, of
                                       which 8r and 8r+4 hold 459
32 to 45     clk       338 or 339      top, core domain
46           fe_clk    151             top, sample buffer write side
47           hclk      430             top, AHB-Lite registers
============ ========= =============== ==============================================

No chain ends on a synchronizer's first stage. The memories are not on the
chains, and their BIST ports are tied off inside the block (README, section
Memory and clock-cell map).

The shift mode is constrained as given in the following table. Sign-off of
the top found +20.03 ns of setup slack and +0.105 ns of hold slack in it.

========================= =====================================================
Item                      Value
========================= =====================================================
Shift clock               40 ns (25 MHz) into ``clk``, ``fe_clk`` and ``hclk``
scan_en, test_mode        1 for the whole shift
Resets                    inactive (high) for the whole shift
Scan ports                12.0 ns in and out, 30% of the period
Other ports               their functional budgets (section 8)
Longest chain             460 flip-flops, 18.4 us a load
========================= =====================================================

A chip-level test tool should take the 48 chains as they are stitched, with
the lengths above, and not reorder them. The trees of the three clocks are
not balanced against each other, so a lockup latch must stand wherever the
tool joins chains of different clocks, or a block chain to a chip chain on
another clock. A capture with ``test_mode`` at 1 and ``scan_en`` at 0 is
not a mode of the constraints and was not timed. The tool should pulse one
clock per capture, or mask the flip-flops that receive a crossing between
clocks.

8 Port timing
=============

Each budget is the part of the period that the outside may use, counted
from the mean clock arrival at the block's registers of that clock. The
minimum is the earliest that the outside may change a signal after that
arrival. The budgets are given in the following table, and sign-off of the
top met all of them in both modes at every corner.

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
cycle from the port (runs/2026-12-23_mlse_top_cts.rst).

The mean clock arrival at the top's registers, from which the budgets
count, is given in the following table as the top's sign-off run of
release 1.1 measured it.

========= =========== =========== ===========
Clock     slow        typ         fast
========= =========== =========== ===========
clk       2.258 ns    1.424 ns    0.942 ns
fe_clk    1.117 ns    0.704 ns    0.477 ns
hclk      1.253 ns    0.784 ns    0.521 ns
========= =========== =========== ===========

The budgets hold with every input driven by ``sg13g2_buf_4`` and every
output loaded with 10 fF. The Liberty views give each pin's capacitance,
up to 0.34 pF on ``ahb_wdata`` with the block's wire to its port buffer,
and a limit of 0.30 pF on the outputs. A chip that drives or loads the
ports otherwise must time the interfaces again with the views and its own
wires.

9 Open points
=============

The open points listed with the sign-off configuration
(``signoff/pending``) are given in the following table by their keys.

================ ==========================================================================
Key              Reason
================ ==========================================================================
ir-sources       The chip's bumps are not placed at this level, so the static drop is
                 bounded on both sides: fed over every top strap, and fed only at the
                 TopMetal2 strap ends on the die edge and at the strap crossings over the
                 partitions (section 4.2). Chip integration must feed every TopMetal2
                 strap of both nets at its two ends or nearer the middle of the die, and
                 compute the drop again from its own feed points.
frame-mark       The frame mark is set on the first training symbol of each preamble
                 (specification, section 4.4). The deinterleaver that takes the decisions
                 must still agree to that meaning.
================ ==========================================================================

The sign-off DRC runs of both levels leave out the kit's density rules,
and the layouts carry no metal fill, so the chip must fill the block's area
and check density on the chip.

10 sky130 reference
===================

sky130 is kept as a synthesized reference of the whole design and is not
handed over. The same RTL is synthesized flat for both kits with per-kit
wrappers for the memories and clock gates, sky130 only at its typical
corner, where its memory macro alone is characterized. The testbench runs
at gate level on both netlists without delays, and ``make stream-compare``
compares their decision streams decision by decision. ``make remap-check``
matches every memory and clock-gate instance of both netlists to one row of
the map and checks that every IHP BIST pin is tied to 0, and
``make sky130-reference`` runs all of it (runs/2026-12-23_sky130_reference.rst,
RTL of commit 3a86cb5). In the closing sign-off the streams
were equal in all 11 runs that give decisions, and every instance matched.
The map by role, with cells and counts on each kit, is kept in the README
(section Memory and clock-cell map).
