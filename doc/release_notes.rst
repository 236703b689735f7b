.. ===========================================================================
.. release_notes.rst
.. Changes of each release of the detector
.. ===========================================================================

============================
MLSE Detector: Release Notes
============================

1 After release 1.8
===================

The following change landed after release 1.8 (commit 79b55fa). It
touches no RTL, constraint or layout, so release 1.8 stands; the runs are
in Run record: decision port through a core reset.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
d29fa72   a fourth run of the register set bench,        a lost reset of ``dec_valid`` in the decision
          ``port_reset``: ``rst_n`` falls while a        queue passed every CI run, since every reset fell
          decision waits at the port with ``dec_ready``  with the queue empty; the run fails on that fault
          low, and while one is offered with it high;    at both grades (6 errors) and passes on the RTL;
          ``dec_valid`` must read 0 until the next       the tops' mutant counts are unchanged
          start, which must give its whole stream
========= ============================================== ==================================================

The points open at release 1.8 stand as listed in section 2. The new run
ties ``test_mode`` to 0, so the port's hold at ``test_mode`` 1 is still
shown by no run. CI took 23 min 27 s at d29fa72, still over the 20
minutes asked (``ci-time``). A clean build of 25fbce6 gave SIGNOFF PASS
at all four levels in ``make signoff``, with release 1.8's GDS and
netlists byte for byte.

2 Release 1.8
=============

Release 1.8 is commit 79b55fa (Run record: release 1.8). It repairs three
faults where the register set reaches the sequencer, tests each from the
ports, and lays both tops out again from the new RTL; the partitions are
those of release 1.7 byte for byte, and the outlines, pins and pin order
are those of release 1.3. The figures are in Run record: register set
against starts and resets. The following table lists the changes since
1.7 with their reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
a2d4ad8   the sequencer holds the core's copy of the     a set that landed during a seed load was taken in
          register set from a seed load's first cycle    part, so a run could start from seed taps that
          to its last, and the core end acknowledges a   nobody wrote; the start now takes DEPTH and all
          request only when it takes it                  twelve seed words from one set, and BUSY can last
                                                         up to 5 hclk and 203 clk cycles
a2d4ad8   a start counts from the cycle in which its set with RUN and LOAD written together to a paused
          lands                                          detector, the old run took the first waiting
                                                         word; the new run now begins with it
a2d4ad8   ``cfg_busy`` includes the send's own cycle     set writes during a core reset were held a cycle
          only while the core runs, and alone drives the and BUSY read 1; neither happens now
          hold and STATUS.BUSY
a2d4ad8,  new bench tb/mlse_regset_tb.sv (``seed_set``,  each fails on release 1.7's RTL and passes on
84e7bfb   ``restart``, ``reset_writes``) beside the      1.8's at both grades; pair C of ``seed_set``
          locked benches, cases from the model           fails a copy that follows the registers in
                                                         every cycle
a2d4ad8   the comment on the bound from ``hresetn`` into it claimed that the cleared toggles change one
          ``clk`` gives the true reason                  hclk edge later at the earliest; the bound stays
e036a88   documents: the sample port around resets,      they contradicted each other or left the
          each reset's least length, bits outside the    behaviour open; they now state what the RTL does
          fields, starts around a core reset, BUSY's
          bound, the seed load's one set, the
          ``hresetn`` clear
04a8d63   CI runs the four-lane partition's mutants,     a landing that weakened that level's tests passed
          each grade's top and partition side by side    CI
79b55fa   both tops laid out again, their figures        setup +0.616 ns (four lanes, from +0.766) and
          recorded                                       +0.634 ns (eight lanes, from +0.683), hold
                                                         +0.056 and +0.069 ns; every sign-off check and
                                                         own check passed
========= ============================================== ==================================================

The following points are open at the release, in both grades unless
stated.

* The eight-lane top's partitions now sit 0.125 ns ahead of its own
  registers at the slow corner, which costs it 931 hold buffers (release
  1.7: 0.036 ns behind, 628). The four-lane top's partitions sit at its
  mean (release 1.7: 0.130 ns ahead).
* The tops' trial changes (eco/trial_top.eco, eco/trial_top_lanes8.eco)
  name release 1.7's top netlists and run at c8647d6 only; no trial change
  was written for the new tops. The partitions' trials still apply.
* The new bench repeats the device and bus hookup of the locked benches,
  which cannot change.
* The top's mutant 2 (the copy no longer set to the reset values while
  the core sees the fabric in reset) survives at four lanes; it is argued
  to change no port, not proved.
* CI takes 24 min 34 s, about 4.5 minutes over the 20 asked
  (``ci-time`` in signoff/pending).
* The top's drc leaves out the kit's extra rules, as in release 1.7.
* The other points of releases 1.6 and 1.7 on the reset trees, the chain
  guard and the base-layer comparison stand as listed there; the surviving
  mutants are argued, not proved.
* The chip's supply feed points (``ir-sources``) and the frame mark's
  agreement with the deinterleaver (``frame-mark``).

3 Release 1.7
=============

Release 1.7 is commit c8647d6 (Run record: release 1.7), signed off at all
four levels. It draws the metal fill anew, so that every density rule of
the kit is met at both levels of both grades, and makes the change stage and
its cases wait for the filled level. The layouts, outlines, pins and pin
order are those of release 1.6 but for the metal fill, and the RTL and the
testbench are those of 1.2. The figures are in Run record: own metal fill
and density, and the release record gives the sign-off figures of the
clean build. The following table lists the changes since 1.6 with their
reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
f83f60a   the level's own metal fill on Metal1 to        the kit's fixed-grid squares left Metal1 to
          TopMetal2: the free area at 1.0 um from wires  Metal5 at 21 to 28% and TopMetal2 at 14 to 21%,
          (3.0 um on TopMetal1 and 2) cut into pieces    under the kit's minima, in every level; with the
          of at most 5 um (10 um) on a grid with gaps of own fill the drc with density passes at every
          0.6 um (3.0 um), corners that meet cut apart;  level (DR-29); grounded fill costs at most
          the kit's procedure draws Activ and GatPoly    0.299 ns of setup, every slack met (DR-30)
          only (specification, section 12.1)
f83f60a   the change stage refills the freed area with   a variant's new fill keeps the level's rules and
          the level's own metal fill                     lies inside the pieces taken off; the trials'
                                                         base layers stay equal (DR-31)
f83f60a   ``make density-check`` and ``make fill-bound`` they stood in for the open density minima and
          dropped, ``make fill-cases`` tries the metal   measured the kit's fill; the minima are met and
          fill on pieces that meet at a corner           sign-off's drc judges them
5f94477   the change stage and its cases ask for the     a fresh build stopped in the proof cases on a
          filled level                                   missing base stream, so the project's checks
                                                         failed on a clean checkout
========= ============================================== ==================================================

The following points are open at the release, in both grades.

* The top's drc leaves out the kit's extra rules, which only the
  partitions' runs check; the metal fill holds its pieces to the extra
  rules' width and space itself.
* Grounded fill, the upper bound of its coupling, leaves the flat
  eight-lane top 0.356 ns of setup slack on the router's extraction, from
  0.655 ns without fill.
* The points of release 1.6 that concern the reset trees, the clock
  balance of the four-lane top, the chain guard and the base-layer
  comparison stand as listed there.
* The chip's supply feed points (``ir-sources``) and the frame mark's
  agreement with the deinterleaver (``frame-mark``).

4 Release 1.6
=============

Release 1.6 is commit 00c3067 (Run record: release 1.6). It was not
signed off: the kit's fill left the density minima of Metal1 to Metal5 and
TopMetal2 open. Release 1.6 adds a fill stage after the GDS stream at both
levels and runs the kit's density rules in every sign-off configuration. It measures the
timing with fill, keeps the base fill and the scan chains through a
metal-only change, plans the reset trees, balances the partitions' clock
pins at the top to their registers' mean and sets an aim for the
partition's routed repair. The outlines, pins and pin order are those of
release 1.3, and the RTL and the testbench are those of 1.2. The figures
before and after are in the run records named below, and the release
record gives the sign-off figures of the clean build. The following table
lists the changes since 1.5 with their reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
81b2386,  a fill stage after the stream at both levels:  the GDS carried no fill and no density rule was
476f12e   the kit's own fill procedure on a scratch      run; the filled GDS is the one that sign-off, the
          copy of the stream, with keep-outs round the   merge, the views and the hand-off read, and the
          memories, pins, die edge and (at the top) the  stage takes about a minute a level (63 s and 72 s
          partitions, and the kit's density rules in     at four lanes, 61 s and 83 s at eight); Activ
          the drc of every level and trial               rises over its minimum to 35.8% (DR-29)
          (specification, sections 12.1 and 12.2)
81b2386   TopMetal2 lanes of 12.6 um every 37.8 um in    the partition has no TopMetal2 of its own, and
          the partition, where the top's straps cross    its fill must not meet the top's straps;
          (specification, section 12.3), and             every TopMetal2 shape of the routed top over a
          ``make lanes-check``                           partition lies in a lane
81b2386,  ``make density-table`` and                     the densities of every level before and after
3c2babe   ``make fill-bound``                            fill, and the free area under the keep-outs with
                                                         the density that a perfect fill of it would
                                                         reach (37 to 41% on Metal1 to Metal5)
8f37d6b   the density minima that the kit's fill cannot  Metal1 to Metal5 end at 20.8 to 27.6% against
          reach stand open in the pending list with      35% and TopMetal2 at 14.1 to 21.1% against 25%;
          their evidence, and ``make density-check``     the check passes only where every other density
          stands in from the sign-off runs               rule is met and the open minima stay at 20% and
                                                         14% or more (DR-29)
8f37d6b   the top's drc leaves out the kit's extra       the extra rules had not finished on the filled
          rules, as a release run does                   four-lane top after an hour; the partitions'
                                                         runs keep them
5d0e087,  ``make fill-timing``: the fill is imported     sign-off extracts the routed database, which holds
f9f9761,  into a copy of the routed database and         no fill; with the kit's fill on release 1.5's
0832d2b   extracted without fill, as fill objects        layouts every slack is met, and setup loses at
          (floating) and as a grounded net (an upper     most 0.085 ns (Run record: timing of release 1.5
          bound), at both levels and flat (section       with metal fill); the check is one of the own
          5.10)                                          checks (DR-30)
03c863d   the change stage keeps the base fill, takes    a variant is streamed anew without fill, and a
          metal fill off only beside the change's wires  whole new fill would move it over the whole
          and vias and fills that area again with the    level; the Activ and GatPoly fill stay as in the
          kit's procedure                                base (DR-31)
35f404b   ``make LEVEL-eco-base-compare`` compares the   the base masks are ordered once; the four trials
          variant's GDS with the routed level's on       were equal on all 10 base layers (DR-31)
          every base layer, with their fill
d1ff8a1,  the change stage traces every scan chain and   a change that cut a chain passed in release 1.5
25bffbd,  refuses a change that cuts, shortens,          and was found only by the scan shift; a reorder
c39a495,  lengthens or reorders a chain or moves an SCE  passes the shift and is found only by the trace
5f33648,  pin off its tree, unless ``chain``             (Run record: scan chains and base layers of
fa4e95c   statements declare the new chains              metal-only changes; DR-32)
          (specification, section 11.4)
ec47a26,  planned reset trees: repeaters at most 400 um  the design repair had put up to 14 stages on
ebaf47b   apart on the feed, nets over 560 um split,     ``rst_n`` and 26 on the top's core reset; the
          buffers sized for speed and kept from every    partitions' recovery is +0.790 ns (four lanes)
          repair (specification, section 5.9)            and +0.783 ns (eight), against +0.316 and
                                                         +0.445 ns, and the crosstalk estimate names no
                                                         reset net (Run record: planned reset trees;
                                                         DR-33)
fba0c45   ``make reset-table``                           the reset trees' stages and buffers with their
                                                         recovery, removal, setup and hold slack by
                                                         release
84ec686,  the top's partition clock pins balanced to     the eight-lane top had balanced them to the
3903849   the partitions' register mean, which each      partitions' latest register, which left the
          view now states beside its Liberty             partitions 0.211 ns ahead; on the layouts of
          (specification, section 5.8)                   1.6 they sit 0.036 ns behind at eight lanes,
                                                         but 0.130 ns ahead at four (DR-34)
912f83b   the top's memory branches take a repeater at   an 840 um hop down the eight-lane top's north
          least every 700 um                             channel reached 0.259 ns of slew; stronger hop
                                                         stages cured it too but added 66 and 148 hold
                                                         buffers
722cc7c,  the partition's routed repair aims at 0.70 ns  the design repair's fanout buffers had cost the
de7025d   of setup on extracted wires                    worst data paths up to 0.19 ns since 1.4; worst
                                                         setup is +0.744 ns (four lanes) and +0.725 ns
                                                         (eight), against 1.4's +0.710 and +0.647 ns
                                                         (Run record: partition setup back to release
                                                         1.4; DR-35)
========= ============================================== ==================================================

The timing of the current layouts, from sign-off's timing group on the
working build, is given in the following table in ns. The partitions'
figures are those of Run record: partition setup back to release 1.4, and
release 1.5's are those of its record.

=================== ============ ============ ============ ============
Level               Setup, 1.5   Hold, 1.5    Setup, 1.6   Hold, 1.6
=================== ============ ============ ============ ============
partition, 4 lanes  +0.316       +0.055       +0.744       +0.072
top, 4 lanes        +0.561       +0.030       +0.766       +0.058
partition, 8 lanes  +0.445       +0.048       +0.725       +0.075
top, 8 lanes        +0.480       +0.023       +0.683       +0.028
=================== ============ ============ ============ ============

The costs are given with their causes in the run records. The reset trees
hold 546 and 572 buffers in the partitions, against 580 and 614 in 1.5
and 532 and 558 in 1.4. The routed repair's aim resizes 37 cells at
four lanes and 67 at eight and adds no setup buffer. The four-lane
partition's hold cells rise from 163 to 197, and the utilization rises by
0.03 and 0.02 points to 53.00% and 53.03%. The fill timing was measured on
the kit's fill drawn on copies of release 1.5's streams, before the fill
stage existed, and the release record gives the check on the flow's own
fill.

The following points are open at the release, in both grades.

* Metal1 to Metal5 stay at 20.8 to 27.6% of the die against the kit's
  minimum of 35%, TopMetal2 at 14.1 to 21.1% against 25%, and the top has
  800 um windows of Metal1 to Metal5 under 25% (about 4 on Metal1, 26 to
  36 on each of the others). The kit's fill reaches no more in a block
  routed to this density, no waiver is taken, and ``make density-check``
  stands in (specification, section 12.5).
* The top's lvs takes a partition as clean only from a run whose drc
  passed, so it fails on the partition while the partition's drc fails on
  those minima, although the partition's lvs passes.
* The top's drc leaves out the kit's extra rules, which only the
  partitions' runs check.
* The four-lane partition's skew rose in release 1.5 from the placement
  that the tree builder was given, and no change was made to cut it. It
  costs 130 hold buffers on the inputs' registers (specification, section
  5.8) and is 0.180 ns on the current layout.
* The reset trees split nets at 560 um of span, close to the 615 um from
  which the crosstalk estimate named nets in the trials, and the doubled
  spacing of reset nets was not seen to change the estimate.
* ``hresetn`` takes 8 or 9 stages at the top, against 4 or 5 in 1.4.
* The four-lane top's partitions sit 0.130 ns ahead of its own registers
  at the slow corner on the layouts of release 1.6 (2.420 against
  2.550 ns), a drift of sign-off's extraction that the tree stage's
  estimate does not see and that no routed stage corrects. It costs the
  four-lane top hold buffers (397, release 1.5: 267).
* The chain guard follows each SCE pin only to the driver of its scan
  enable tree, so a change that moves a pin to another leaf of the same
  tree is not refused.
* The base-layer comparison leaves text labels out, and the trials of the
  chain guard ran on unfilled layouts. A top variant is shifted with the
  routed partition's netlist, so a release that changes both levels needs
  the partition's variant in that run.
* The records of the reset trees and the partition's setup made no whole
  sign-off run. The top's figures above come from the working build, and
  no record checks the top's clock slew, spares and scan shift with the
  partitions of the repair aim. The partition's views that the top reads
  hold no fill, so the top alone sees only its own fill in the fill
  timing, and the flat top sees both.
* The chip's supply feed points (``ir-sources``) and the frame mark's
  agreement with the deinterleaver (``frame-mark``), as in release 1.5.

5 Release 1.5
=============

Release 1.5 is commit 4b731c8 (Run record: release 1.5). It buffers
the port nets that ran far, gives every clock port a first buffer, holds
the memories' clock lead, ends the reset nets that the layout tool's
crosstalk estimate named, and puts the spare flip-flops on their domain's
reset tree and on the scan chains. The outlines, pins and pin order are
those of release 1.3, and the RTL and the testbench are those of 1.4. The
figures before and after are in Run record: port buffers, first clock
buffers and spare flip-flops. The following table lists the changes since
1.4 with their reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
b6e1728   inputs that reach reset or scan enable pins,   the partition's rst_n drove its tree's root over
          or loads over 200 um away, have their buffer   1,130 um, which the view lumped at the pin
          at the pin (specification, section 5.7)        (``make views-top`` 15 to 18 ps off); now within
                                                         1 ps at both grades (DR-26)
b6e1728   a first clock buffer at the pin of each clock  the top's clk port net reached 0.254 ns at the
          port, ahead of the whole tree                  end of the north channel; worst clock-path slew
                                                         now 0.208 ns (four lanes) and 0.235 ns (eight)
b6e1728   the top's north channel is a soft blockage     the repair's repeaters on its wires could stand
                                                         only at its two ends, and their chains ran up and
                                                         down it up to three times
b6e1728   outputs whose driver stands over 200 um from   the output buffers were ``sg13g2_buf_1``, kept
          the pin have their buffer beside the driver,   from repair at the north channel's foot, and
          sized for the wire                             lost the eight-lane top's fabric clock 0.35 ns;
                                                         it now meets by +1.22 ns
b6e1728,  repeaters take the drive for 0.30 ns at their  the eight-lane top's core clock met by +0.19 ns
144a04f   loads, and the top's setup repair aims at      behind repeaters of the smallest drive; now
          0.6 ns at 10% of area for 1% of the period     +0.48 ns (1.3: +0.584 ns)
b6e1728   tree nets over 200 um go back to the repair    the crosstalk estimate named up to 7 reset nets
          with the roots' nets                           at a level; now none at any level (DR-27)
b6e1728   the routed stage prices a memory branch's      the top's core-clock memories led by up to 0.90 ns
          stage by its last stage, reads the leads       against 0.50 ns; now 0.45 to 0.60 ns at every
          again and takes a second round                 level
b6e1728   the top's fe_clk memories lead by 0.75 ns      their hold was 0.019 ns at the fast corner; now
                                                         0.075 ns at least, with 6 hold buffers for 33
b6e1728   spare flip-flops take their domain's reset and a fix's register had neither reset nor scan at
          the scan enable before the trees are built,    hand; now each sits on a reset leaf and a chain
          and join the chains (specification, section    of its clock (DR-28)
          11.3)
b6212eb,  ``make spare-check`` checks each spare         the new connections are checked on the routed
ffed186   flip-flop's reset leaf, scan enable leaf and   DEF, with cases that fail
          chain
1adc4a3   ``make clock-report`` gives the first clock    the insertion delay of every memory branch and
          buffers, memory branches and register groups   register group, per clock and level
fd624be,  ``make crosstalk-table``                       the reset nets that the layout tool's estimate
a86ae6e                                                  names, per stage, level and release
8556599,  change trials at both levels of both grades    the eight-lane change stage had not been tried
c444389
========= ============================================== ==================================================

The costs are given with their causes in the run record. The partition's
worst setup slack is now the reset's recovery, +0.316 ns at four lanes
(1.4: +0.710 ns on a data path), which the repeaters that cure the reset
nets' crosstalk and the first clock buffer take. The reset trees carry up
to 26 stages at the top. The four-lane top's clock network draws 0.65 mW
more for the memory branches' longer chains. The eight-lane top's core
clock is 0.10 ns short of its 1.3 slack, and the north edge's last input
buffers stand up to 200 um below their pins.

Release 1.4's record gives the exit of its ``make signoff`` as 1 in its
text and as 2 in its table. The command exited 2, make's status where a
recipe fails, and the recipe ended with 1.

6 Release 1.4
=============

Release 1.4 is commit 85e313e (runs/2026-12-25_release_1.4.rst). It adds spare
cells to both levels of both grades, inside the outlines and under the pins
of release 1.3, and a stage that wires a fix into them in the metal layers
alone. The reset and scan enable trees are built and sized anew, and the
capture mode is now part of the clock-slew and flat-timing checks. The RTL
and the testbench are those of 1.3. The figures before and after are in
Run record: spare cells and metal-only changes. The following table lists
the changes since 1.3 with their reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
e9c59f8   clusters of 15 spare cells with their own      a fix after the base masks were ordered needed new
          ties, 2% of the synthesized cells, fixed amid  base layers; 24 clusters in the partition and 18
          the likeliest units and on a lattice           in the top at four lanes, 27 and 20 at eight
          (specification, section 11)                    (DR-24)
b35e594   a frozen check of outline, pins and pin order  the chip's floorplan holds the outlines and pins
          against release 1.3 in every configuration     of 1.3; it passes at all four levels
2f72055   the floorplan places the pins of the start     the top is synthesized again with the partition's
          view of the frozen check                       new views, and the pin placer had moved 189 of
                                                         the top's pins
2217c04   ``make spare-check`` lists and checks every    the hand-off sets carry the list (``LEVEL.spares
          spare cell of the routed levels                .csv``); a spare that is not fixed, tied or open
                                                         fails it
45ed702,  the reset and scan enable trees are built      the repair had put up to 8 more stages on the
44dc6d5,  again on the placed registers, sized to        trees (up to 20 at the top); now 4 to 7 in the
cffda66,  0.25 ns at their loads and kept from every     partition; its worst slack, the reset's recovery
2f72055   repair but each root's net                     in 1.3 (+0.357 ns), is now +0.710 ns on a data
                                                         path (``make tree-depth``, 06162d1)
b0a48b4   all memory branches of a top clock port hang   a first buffer for each branch left the core
          behind one first buffer                        clock's port at 0.257 ns against 0.25 ns; now
                                                         0.254 ns, still over (listed below)
2f72055   the repair at global route keeps 5% of each    a net of the four-lane top passed its 300 fF
          capacitance limit                              limit by 1.2% at sign-off
33342a7,  a metal-only change stage with an input check  the routed repair stage repaired timing only; the
d16f2a8   (``make LEVEL-eco-change ECO=FILE``,           trial changes routed with no marker and proved
          ``make LEVEL-eco-eq``)                         equal to the RTL (DR-25)
7951c52,  ``make clock-slew`` and ``make flat-timing``   the capture constraints limit the clock slew too;
749db99   read the capture mode too                      capture adds no new worst case
d3be65e   the before and after table counts the spare    the figures of this release's record
          cells and gives every mode's slack, skew,
          insertion delay and leakage
c60bf60   flat timing and the routed scan shift are      they stood in a recipe that ``make -k`` skips
          prerequisites of the own checks                once another check failed
========= ============================================== ==================================================

Two own checks of ``make signoff`` fail in this release. ``make
clock-slew`` finds the four-lane top's core clock port net at 0.254 ns
against 0.25 ns at the slow corner, at its two loads at the end of the
channel. ``make views-top`` finds the partitions' reset input 15 to 18 ps
worse through the Liberty views than flat, against 10 ps, at both grades;
the views are pessimistic there. Both need new layouts (Run record: spare
cells and metal-only changes, section 8). The sign-off command passes at
all four levels.

The clock trees keep no skew on purpose, as in 1.3. The eight-lane trees'
spread came from the free registers' shallower branch and from one gated
branch of the top and cost no hold buffers; with the new placement it
narrowed from 0.241 and 0.271 ns to 0.175 and 0.181 ns (Run record: spare
cells and metal-only changes, section 5). The spare cells raise the
partition's power at the workload by 0.56 mW (four lanes) and 0.83 mW
(eight lanes), mostly in the clock network and registers, and its routed
utilization by 0.6 and 0.7 points.

7 Release 1.3
=============

Release 1.3 is commit b8aff0b (runs/2026-12-25_release_1.3.rst). It holds
both speed grades, laid out again by a flow that repairs on parasitics that
track sign-off's and adds fewer cells, with outlines derived again from the
growth that layout now adds. Scan capture is timed as a third mode. The RTL
and the testbench are those of 1.2. The figures before and after are in
Run record: area and power recovery. The following table lists the changes
since 1.2 with their reasons and effects.

========= ============================================== ==================================================
Commit    Change                                         Reason and effect
========= ============================================== ==================================================
d02b48b   a mode ``capture`` (``test_mode`` 1,           the test-mode reset bypass and the clock gates'
          ``scan_en`` 0, 25 MHz) at both levels of both  enables in capture were never timed; every capture
          grades, with its own constraints               slack is positive (specification, 5.2; DR-23)
0067c7e   the flow's extraction takes the LEF's cut      the flow read release 1.2's partition 0.13 ns
          resistances, and each corner reads it with     (four lanes) and 0.16 ns (eight) better than
          sign-off's capacitance factor; estimates take  sign-off in setup; now within 0.03 ns, 95% of
          the same factors                               endpoints within 0.031 and 0.005 ns (setup, hold)
0067c7e   hold margin 0.02 ns in place of 0.10           sign-off's fast corner is read as sign-off reads
                                                         it; hold buffers fall from 500 to 98 in the
                                                         partition and from 1,423 to 193 in the top
0067c7e   repair tie cells are shared by up to eight     every tied input had its own; 768 tie cells fall
          inputs within 30 um                            to 139 in the partition, 1,200 to 217 in the top
0067c7e   the reset and scan enable nets get trees by    they were chains of up to 13 stages with a third
          place ahead of the placer                      more buffers than the fanout limit of 8 needs
0067c7e   setup repair runs only where a path misses,    repairs of met paths for the repair's own margin
          first by sizing, then on the failing paths     added the remaps and rebuilt buffers everywhere
          only (9c6144c)
0067c7e   no skew on purpose in the clock tree           skew on purpose took a third more leaf buffers in
                                                         a trial of the eight-lane partition
0067c7e   outlines from the routed growth: 12% in the    release 1.2's 9% left the partitions at 53.0% and
          partition, 18% at 59% band use in the top      53.1% routed against 52%; now 52.0% and 51.8%
          (specification, 10.4)
70a9584   ``make signoff`` runs the proofs of the routed they were run by hand for release 1.2 only
          netlists at every level of both grades
70a9584   ``make flat-timing`` counts the top's port     its port paths differed from the top's sign-off by
          budgets from the top's own registers           the partitions' registers' earlier clock
70a9584   ``make correlate`` and ``make                  the correlation and the figures before and after
          recovery-table``                               are measured by the build
========= ============================================== ==================================================

The layouts of release 1.3 hold 4.0% (four lanes) and 5.0% (eight lanes)
fewer cells than those of 1.2, but their standard-cell area and their power
at the workload stay within 1% of 1.2's, and the outlines grew with the
growth taken as measured. The cells that went (tie cells, hold buffers,
remaps and the chains of the reset and scan enable) were small or do not
switch in the workload. What holds the rest is given in Run record: area
and power recovery, section 7.

The following points are open at the release, in both grades.

* The chip's supply feed points (``ir-sources``) and the frame mark's
  agreement with the deinterleaver (``frame-mark``), which the pending list
  of the sign-off configurations gives.
* The sign-off DRC runs leave out the kit's density rules, and the layouts
  carry no metal fill.
* The mutants that survive the sign-off mutant check at each level of both
  grades are argued equivalent to the design from the RTL and not proved
  (runs/2026-12-24_mutants.rst, runs/2026-12-24_lanes8_function.rst).
* At eight lanes, bit 15 of each squared error is always 0, and it is not
  listed with the structure check, which finds no constant there
  (specification, section 10.2).
* ``scan_en`` is held by case analysis in every mode, so its own change
  between shift and capture is not timed, and the tester must change it
  with the clocks stopped (specification, section 5.2). The capture clock's
  bars stand in the project's sign-off configurations, because the locked
  limits give none for that mode.
* ``make flat-timing`` and ``make clock-slew`` cover ``func`` and
  ``shift``, not ``capture``.
* Global-route estimates read setup 0.3 to 0.4 ns worse than the routed
  extraction of the same layout, so the sizing at global route is partly
  spent on paths that meet at sign-off.
* Each layout stage's stamp holds its command line with the thread count,
  so a target run with another thread count builds the stages again. The
  results were seen to be the same.

8 Release 1.2
=============

Release 1.2 is commit b73043d (runs/2026-12-24_release_1.2.rst). It holds
two speed grades of the detector. The four-lane grade is that of
release 1.1, with the same GDS and netlists. The eight-lane grade, which is
the lane count that the requirements planned, is new
(specification, section 10). Both were built by ``make signoff`` and
``make handoff`` from a clean checkout. No RTL function and no layout of
the four-lane grade changed. The following table lists the changes since
1.1 with their reasons.

========= ============================================== ==================================================
Commit    Change                                         Reason
========= ============================================== ==================================================
caa1938   the lane count comes from the define           the eight-lane grade must never build at four
          MLSE_LANES, with no default, in every file     lanes unseen; the four-lane netlists stay byte for
          list and design file                           byte those of 1.1
bdaa4c4   GRADE=lanes8 builds both levels of the         the grade is built from the same sources and flow
          eight-lane grade in build/lanes8, judged by    as the four-lane grade
          configurations of its own (specification,
          section 10)
bdaa4c4   the floorplan check reads the partition LEF of it read the four-lane LEF whatever the grade
          the level's own grade
a7c3b95   the memory and clock-cell map gives each row's the compare-select's slice 1 gate exists at four
          count per grade                                lanes only
3da4b0b   a monitor measures the schedule margins over   the margins were measured before in copies outside
          the testbench's runs (make margins)            the repository
d8c4908   specification sections 3.3 and 9 give a        the monitor measured 16, and the latency counts
          four-lane write-before-read margin of 16       from a group's last issue, not its last read
          cycles
458cbd9   the eight-lane grade's limits hold its die     the grade's outline is part of its specification
          areas as goals (1,444,000 and 7,593,000 um2)   (section 10.4)
96d2d94   the four-state netlist check runs the routed   the check ran the synthesized netlists, not the
          netlists                                       ones handed over
          (runs/2026-12-24_routed_four_state.rst)
4bb6856   both sessions of the top-through-views check   the fe_clk row differed from flat timing by
          apply the same port budgets, and the check     0.074 ns because the flat session counted clk's
          fails where they differ                        budgets from the partitions' registers too
                                                         (runs/2026-12-24_views_top_trace.rst)
4716591   the edge-fed drop takes the partition's power  the top's edge-fed drop read 0.51% or 0.52% on the
          from its passed whole sign-off run             same layouts, by whether a whole partition run lay
                                                         beside it (runs/2026-12-24_edge_fed_drop_trace.rst)
7e1beab   ``make signoff`` builds and judges both        a release holds both grades, and the job is done
          grades, and their own checks add the routed    when a clean build passes at every level
          floorplan check and the schedule margins
3fd27a8   ``make handoff`` writes one set per grade,     a set of one grade must not be taken for the
          with the map's counts, and the manifest names  other's, and the hand-off list asks for the map
          the grade, lane count and symbol period of
          every file
0e6f95e   the integration notes and specification        a chip must be able to choose and place either
          describe both grades, which keep the cell      grade (DR-20)
          names ``mlse_top`` and ``mlse_branch``
========= ============================================== ==================================================

The following points are open at the release, in both grades.

* The chip's supply feed points (``ir-sources``) and the frame mark's
  agreement with the deinterleaver (``frame-mark``), which the pending list
  of the sign-off configurations gives.
* The sign-off DRC runs leave out the kit's density rules, and the layouts
  carry no metal fill.
* The mutants that survive the sign-off mutant check at each level of both
  grades are argued equivalent to the design from the RTL and not proved
  (runs/2026-12-24_mutants.rst, runs/2026-12-24_lanes8_function.rst).
* At eight lanes, bit 15 of each squared error is always 0, and it is not
  listed with the structure check, which finds no constant there
  (specification, section 10.2).
* Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of the
  constraints and was not timed.
* The flow repairs timing on the router's own extraction, which is lighter
  than the sign-off extraction, so the flow's slack is not the sign-off
  slack.
* ``make flat-timing`` counts the port budgets from the mean arrival of every
  register of a clock, the partitions' included, so its port paths differ
  from the top's sign-off by that shift (runs/2026-12-24_views_top_trace.rst).
* Each layout stage's stamp holds its command line with the thread count,
  so a target run with another thread count builds the stages again. The
  results were seen to be the same.

9 Release 1.1
=============

Release 1.1 is commit 766bc27 (runs/2026-12-24_release_1.1.rst). It was
built as 1.0 was, by ``make signoff`` and ``make handoff`` from a clean
checkout. The function of the RTL is that of 1.0: the tap hold gained
simulation checks only. The partition synthesizes to 17,524 cells as in 1.0,
and the top's own synthesis moved from 13,167 to 13,180 cells under the new
clock-path slew limit. The layouts of both levels changed with the rebuilt
clock trees. The changes since 1.0 are listed in the following table with
their reasons.

========= ============================================== ==================================================
Commit    Change                                         Reason
========= ============================================== ==================================================
1fdf10d   the exception table also counts path ends      the table found 874 functional endpoints where
          that case analysis stops, and (93e9b0f)        sign-off found 878, one per reset exception at the
          antenna diodes on a reset port's wire          reset synchronizer's bypass mux
                                                         (runs/2026-12-24_exception_count.rst)
e8e805e   ``make cell-count`` counts synthesized and     the README gave only the partition's synthesized
          placed cells by kind against the estimates,    count, and the top's own count lay below its
          and the specification says why the top's own   estimate unexplained
          count lies below its estimate
bcdcec2   specification section 3.4 gives the tap        partition mutant 14 rested on a margin that was
          hold's slot rule with its margin, and the      not measured (runs/2026-12-24_tap_hold_margin.rst)
          tap hold asserts it and that each slot holds
          its fields between its own loads
8e4a8c4   each corner's timing view is written from      the views came from one nominal extraction, and the
          that corner's own extraction, with checks of   slow view was up to 0.18 ns optimistic at the
          the views against their level and of the top   partition's outputs
          against flat timing                            (runs/2026-12-24_corner_views.rst)
8e4a8c4   the top's layout stages rerun on a new         a new partition view left the top's layout as it
          partition view                                 was
67b29e0   ten cases take new reliability shifts          most decisions of several cases read 255, so an
                                                         error in one branch's metrics went unseen
                                                         (runs/2026-12-24_reliability_spread.rst)
ed8c5e0   every constraint file limits clock-path slew   the first wires of the memory clock branches had
          to 0.25 ns, the memory branches get            up to 0.355 ns of slew at the slow corner, and no
          repeaters, and ``make clock-slew`` measures    constraint limited clock slew
          every clock pin at each corner and mode        (runs/2026-12-24_clock_slew.rst)
93e9b0f   the tap hold checks compare a slot from its    the top's gate-level check failed 12 runs from a
          first load after reset on                      random start state before any slot was loaded
2a9858e   specification section 5.3 gives each reset's   a short test-mode reset was seen to leave the
          minimum length in test mode, and reset_min     register handshake and the sample buffer out of
          and reset_sweep test each reset at it          step (runs/2026-12-24_test_mode_reset.rst)
d9e77ab   the tap hold's start flag is written as a      the mutant and register checks read the RTL with a
          plain asynchronous load                        reader that wants an if-else for an asynchronous
                                                         load, and stopped on the flag
2eee20f   specification section 9 gives the top's own    the clock-path slew limit moved the top's own
          synthesized count at 4 and 8 lanes with the    synthesis by 13 cells
          current constraints
797fd79   the view and cell count checks have cases      each check of the project must be seen to fail
          that they must fail, run in CI
6343b85   the clock slew, flat timing and view checks    the three repeated one parsing loop
          read their reports with one shared reader
8190f6d   the reset test's two all-reset cases share     the two cases repeated the same checks
          one restart task
d490947   the views' parasitics are built before the     a clean ``make signoff`` stopped its own checks
          checks that read them                          at the missing parasitics of the top's views
========= ============================================== ==================================================

Partition mutant 14 still survives in sign-off's mutant check, which
simulates the partition without its assertions. At the specified symbol
spacing it is equivalent, by the measured margin of 0 cycles at the symbol
boundary, and the new holding check fires on it in simulation.

10 Release 1.0
==============

Release 1.0 is the commit that runs/2026-12-24_release_1.0.rst names. Both
levels gave SIGNOFF PASS in a ``make signoff`` from a clean checkout of that
commit, and ``make handoff`` built the hand-off set from the same build.
The RTL was frozen at commit 1b7abc6. The changes since the freeze are
listed in the following table with their reasons.

========= ============================================== ==================================================
Commit    Change                                         Reason
========= ============================================== ==================================================
b7a6ad9   the top is synthesized against the routed      a clean build synthesized the top against a stub
          partition's timing view                        of the partition (runs/2026-12-24_clean_signoff.rst)
46d3a5e   tap hold reads choose their slot by            two reads could pass the end of their arrays in
          comparison; the tap rotation is written once   their arithmetic, and the rotation was written
          as package functions                           twice (runs/2026-12-24_rtl_review.rst)
6400266   the equivalence job leaves no unknown of the   the tap hold reads no longer leave their arrays
          reference free
3114cff   the top reads the partition's views from the   a build in another folder mixed its top with the
          build folder in use                            main folder's partition
4ffc6c2   the root of fe_clk's register tree is delayed  the sample buffer memories led their registers by
          so that its memories lead by the core's lead   0.10 to 0.24 ns, and 81 hold buffers stood on their
                                                         write pins (runs/2026-12-24_clock_trees.rst)
dd884dd   the shift-mode reset exceptions name every     they reached synchronizer inputs that their reason
          endpoint they reach; a crossing pair that      did not name, and the pair matched no path
          matched nothing is gone                        (runs/2026-12-24_exceptions.rst)
edd1f2b   the hand-off set carries the SPEF of each RC   the hand-off held one nominal SPEF and constraints
          corner and self-contained constraints          that need the sign-off installation
e50cb03   the reset_fe run resets the core with the      two control mutants of the partition survived
          clocks stopped in test mode                    (runs/2026-12-24_mutants.rst)
0cf0780   make handoff waits for both levels' views      a clean build's hand-off found the top's views
          and the sky130 synthesis report                missing (runs/2026-12-24_release_1.0.rst)
========= ============================================== ==================================================

The open points of the release are those of the pending list of the
sign-off configuration, which the README and the integration notes give.
