.. ===========================================================================
.. 2026-12-26_register_set.rst
.. Register set repairs, their tests and the new top layouts
.. ===========================================================================

=====================================================
Run record: register set against starts and resets
=====================================================

Release 1.7 broke three rules of Ports, Registers and Rules where the
register set reaches the sequencer. This record gives the causes, the
repairs (a2d4ad8), the tests that show them (a2d4ad8, 84e7bfb), the new
layouts of both tops and their runs in the working build, and the CI
change that runs the four-lane partition's mutants (04a8d63). The
documents were corrected in e036a88. The partitions' RTL did not change,
and their layouts are those of release 1.7 byte for byte.

1 Faults and repairs
====================

=============================== =============================================== ==============================================
Fault                           Cause in release 1.7                            Repair
=============================== =============================================== ==============================================
a set that lands during a seed  the sequencer took DEPTH at the seed load's     the sequencer holds the core's copy
load is taken in part           first cycle and each seed word 66 cycles        (``cfg_hold``) from the load's first cycle to
                                apart from the core's copy, which the handshake its last, 199 cycles; the core end then
                                updated whenever a set landed                   neither takes nor acknowledges a request, so
                                                                                BUSY stays set until the set lands
RUN and LOAD written together:  ``start_pending`` was set one cycle after the   the start counts from the landing cycle
the old run takes the first     set landed, so ``symbol_start`` saw RUN and     (``start_request = cfg_update && cfg.load``)
waiting word                    not the start in that cycle                     in both ``seed_begin`` and ``symbol_start``
set writes during a core reset  ``send_pending = cfg_busy || cfg_send``:        ``cfg_busy`` includes the send's own cycle
are held a cycle and BUSY       ``cfg_busy`` was forced to 0 in a core reset,   inside the core-running term, and drives the
reads 1                         ``cfg_send`` was not                            hold and STATUS.BUSY alone
=============================== =============================================== ==============================================

The first version of the seed load hold gated only the take. The core end
still copied the request toggle into its acknowledge in every cycle, so a
set that arrived during a load was acknowledged and never landed: the new
bench's starts by LOAD alone gave no decisions at all. The acknowledge now
follows the request only while the copy is not held. The sequencer's other
uses of a landing set (RUN, STEP and RELSHIFT at a symbol's first issue)
read the copy in the landing cycle itself and had no such gap.

The comment on the bound from ``hresetn`` into ``clk`` in the top's
functional constraints now gives the true reason (specification, section
5.3); the bound itself is unchanged.

2 Tests
=======

The new bench tb/mlse_regset_tb.sv runs beside the locked benches as a
further bench of the sign-off command (coverage and mutants), at both
grades, from cases that tests/gen_regset_cases.py generates with the
reference model. Each run judges the decision port and the bus alone.

* ``seed_set``: with RUN at 0, CTRL = 0x2, then two set writes back to back
  k ``clk`` cycles after it, BUSY polled to 0, CTRL = 0x1 and 20 sample
  words. Pairs A (SEED0, SEED2) and B (DEPTH 8 to 10, SEED5) at k = 0 to
  120 in steps of 8, pair C (SEED2, SEED0) at k = 0 to 112 in steps of 16:
  40 starts. A start must follow the old set, the set with the first write
  or the set with both, and the old set alone when the first write ended
  within 199 ``clk`` cycles of the start's write, inside its seed load. The
  model's streams of every allowed set and of each split set differ. BUSY
  is timed after each write against 5 ``hclk`` and 203 ``clk`` cycles.
* ``restart``: a first run and six restarts of a paused detector (RUN 0,
  BUSY 0, two symbol periods, 20 words waiting), four by CTRL = 0x3 and two
  by CTRL = 0x2 then 0x1. Each segment begins with a preamble, and its 12
  decisions must equal the model's from the first waiting word, the first
  carrying the frame mark.
* ``reset_writes``: ``rst_n`` held low, then 12 bursts of a SEED3 write, a
  STATUS read, a STEP write and a DEPTH write, and CTRL = 0x3: no transfer
  may be held and every STATUS read must give BUSY 0. After the release the
  run must follow the last set written in the reset.

The following table gives the results on release 1.7's RTL (945557f) and on
the repaired RTL, from direct runs of the simulator on the bench, at both
grades with the same results. The locked benches pass on both.

================ ================================================ ==================
Run              Release 1.7's RTL                                Repaired RTL
================ ================================================ ==================
``seed_set``     BENCH FAIL: 40 of 40 starts follow no allowed    BENCH PASS, every
                 set (pairs A and B: the first decision 954 or    start on the old
                 a44 against 9fc of the old set)                  set
``restart``      BENCH FAIL: the four one-write restarts begin    BENCH PASS
                 one word late (first decision without the mark,
                 e.g. 1fe against 9db); the two-write restarts
                 pass
``reset_writes`` BENCH FAIL: 12 of 49 transfers held, BUSY read   BENCH PASS
                 1 in 12 of 13 reads in the reset
================ ================================================ ==================

The first version of ``seed_set`` had pairs A and B only, 32 starts, and
failed 32 of 32 on release 1.7's RTL. In the four-lane top's whole run of
the working build, mutant 2 of the draw survived: in the enable of the
core copy's clock gate, ``take || !fabric_running``, the operand of
``!fabric_running`` stuck at 1, so that the copy is no longer set to the
registers' reset values while the core sees the fabric in reset. That
mutant was first read as the enable stuck open, so that the copy follows
the registers in every cycle. Against that fault, which a copy of the RTL
with the enable tied to 1 made, pair C and the rule for writes inside a
seed load were added (84e7bfb): the tied enable fails 8 of 8 pair C
starts, and the repaired RTL passes 40 of 40 and release 1.7's RTL fails
40 of 40, at both grades. Mutant 2 itself still survives the new pair in
the clean build's whole run (its ``seed_set`` run passes every start on
the old set). It is argued, and not proved, to change no port: while the
core sees the fabric in reset the sequencer has no start and starts no
symbol, the copy is read only by a start or a symbol, and after the
release the set that the fabric end sends once lands whole in the copy
before any start can act on it. No test was found that it fails.

The longest BUSY measured was 1,460 ns (146 ``hclk`` cycles) after a first
write, against the bound of 5 ``hclk`` and 203 ``clk`` cycles (1,531.9 ns):
one ``hclk`` cycle to the request, up to three ``clk`` cycles through the
three-stage synchronizer, one to the acknowledge, up to 199 held in a seed
load, three ``hclk`` stages back and the STATUS read's own cycle (Ports,
Registers and Rules, section 4).

3 Layouts
=========

Both tops were synthesized and laid out again by the flow at a2d4ad8
(working build, 7 threads; a rebuild of the four-lane top at 3 threads gave
the same routed DEF, SHA-256 11207f09...). The partitions came out equal to
release 1.7 byte for byte (GDS af8f0cc9... and 571f5dcd..., netlists
f7b342d1... and da08d052...). The flow's routed timing of the tops was
+0.623 ns setup and +0.052 ns hold (four lanes) and +0.681 ns and
+0.054 ns (eight lanes), with no overflow, marker or antenna fault. The
pictures are runs/mlse_top_final.png and runs/mlse_top_lanes8_final.png.

The following table gives the whole sign-off runs of the working build,
one at a time, the partitions first so that each top's lvs finds its
partition's passing run. The tops ran with ``--record``, because their
setup moved by more than 2% of the period; runs/signoff.csv took their
figures (79b55fa).

======================= ================ ================ ================ ================
Figure                  Partition, 4     Top, 4           Partition, 8     Top, 8
======================= ================ ================ ================ ================
verdict                 SIGNOFF PASS, 31 SIGNOFF PASS, 31 SIGNOFF PASS, 31 SIGNOFF PASS, 31
                        passed           passed, record   passed           passed, record
                                         written                           written
setup, slow             +0.744 ns        +0.616 ns        +0.725 ns        +0.634 ns
                                         (1.7: +0.766)                     (1.7: +0.683)
hold, fast              +0.072 ns        +0.056 ns        +0.075 ns        +0.069 ns
                                         (1.7: +0.058)                     (1.7: +0.028)
capture setup, slow     +13.860 ns       +23.499 ns       +13.786 ns       +23.955 ns
power, workload         19.75 mW         96.25 mW         36.47 mW         172.62 mW
static drop, VDD / VSS  0.091% / 0.090%  0.107% / 0.110%  0.083% / 0.072%  0.121% / 0.114%
synthesized cells       17,524           13,176           19,752           14,884
                                         (1.7: 13,517)                     (1.7: 14,862)
mutants, all / control  29 of 30, 16 of  26 of 30, 18 of  29 of 30, 18 of  26 of 30, 19 of
                        20               20               20               20
drc with density        passed, 836 s    passed, 1,250 s  passed, 995 s    passed, 1,410 s
======================= ================ ================ ================ ================

The tops' worst setup paths are ``u_sequencer.gap`` to ``seed_data``
(four lanes), through the new start request into the seed load's clock
gate, and ``u_acs.acc_last`` to a compare-select clock gate (eight lanes).
The top's own densities after fill moved by at most 0.29 points from
release 1.7 (Metal4 of the eight-lane top 45.48 to 45.19%); every rule is
met.

Every own check of ``make -k own-checks`` passed at both grades on these
layouts (exit 0): both routed netlists proved equal to the RTL, four-state,
floorplans, memory and clock-cell map, sky130 streams equal in 11 runs,
schedule margins, views, clock slew, spare cells, flat timing in three
modes, scan shift of 8 and 48 chains, TopMetal2 lanes and fill timing.
With grounded fill the flat top keeps +0.433 ns of setup at four lanes
(from +0.623 ns) and +0.523 ns at eight (from +0.681 ns).

The clock report on sign-off's extraction (``make clock-report``) gives
the four-lane partitions' registers at a mean of 2.445 ns against 2.444 ns
at the top's own (release 1.7: 0.130 ns ahead), and the top 336 hold
buffers (1.7: 397). At eight lanes the partitions' registers now sit
0.125 ns ahead of the top's (2.642 against 2.767 ns; release 1.7: 0.036 ns
behind), and the top has 931 hold buffers (``make cell-count``). The
tops' spare cells are 18 clusters (four lanes, from 19) and 20 (eight
lanes), placed for the new cell counts.

4 Change trials
===============

The partitions are unchanged, so eco/trial_branch.eco and
eco/trial_branch_lanes8.eco run on them as on release 1.7. The tops'
trial changes name cells and nets of release 1.7's top netlists:
``make mlse_top-eco-change ECO=eco/trial_top.eco`` on the new four-lane
top stopped with 5 refusals (for example "sg13g2_a22oi_1 has no pin B"),
since those names now belong to other cells. eco/trial_top.eco and
eco/trial_top_lanes8.eco stay in the tree, outside the build and CI, and
run on release 1.7 (c8647d6). No trial change was written for the new
tops.

5 CI
====

CI ran ``signoff run --only lock,design,bench,coverage`` on the four-lane
partition, without its mutants, which ran only in ``make signoff``. The
step now adds mutants, and each grade's top and partition steps run side
by side at 7 jobs each (04a8d63). CI of 945557f, before the change, passed
in 1,256 s. ``.ci/run`` on a fresh clone of 79b55fa, with an empty home and
nothing else running, ended "ci: 16 passed, 0 failed" in 1,474 s (24 min
34 s), with the step times in the following table.

=================================================== ============ ==============================
Step                                                Side by side One after the other, 14 jobs
=================================================== ============ ==============================
four-lane top and partition (lock, design, bench,   502 s        420 s and 133 s
coverage, mutants)
eight-lane top and partition (lock, design, bench,  473 s        310 s and 118 s
mutants)
flat timing and scan checker cases (with the        343 s        not run
partition's layout)
all other steps                                     156 s        not run
=================================================== ============ ==============================

The second column is a run of the same four steps one after the other at
14 jobs each, stopped after them: 981 s against 975 s side by side, so the
side-by-side steps stayed. The four-lane partition's step took 49 s
without mutants (7 jobs, alone), so its mutants cost about 84 s; the rest
of the growth comes from the register set bench's three runs in every
coverage and mutant run of both tops. CI thus misses the 20 minutes
asked by about 4.5 minutes, which signoff/pending lists as ``ci-time``.
