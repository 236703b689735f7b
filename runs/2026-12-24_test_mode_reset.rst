.. ===========================================================================
.. 2026-12-24_test_mode_reset.rst
.. Minimum reset lengths in test mode
.. ===========================================================================

===========================================
Run record: minimum reset length, test mode
===========================================

1 Failure with a short pulse
============================

In ``test_mode`` the reset synchronizers of the core and the front end are
bypassed, but the synchronizers that carry each reset into the other domains
are not. They take the reset as data on their own clocks. The specification
gave a minimum length for ``func`` mode only, and the mutant record of the
same day listed the short core reset in test mode as found by reading and
not simulated.

The hazard was first run in a scratch copy of the testbench, with probes on
the register handshake and the sample buffer pointers. In test mode,
``rst_n`` alone was pulsed for 3 ns in mid-traffic, between edges of
``hclk`` and ``fe_clk``, and a start was written in the first fabric cycle
after it. Neither the fabric end of the handshake nor the write side of the
sample buffer saw the pulse. The core took the register set twice without a
request, and its read side, cleared to slot 0, woke up with the write
pointer from before the pulse and decoded old samples::

    PROBE rst_n low 3.000 ns, released 61885.100
    PROBE 61914.950 core takes the register set without a request (18 takes, 17 requests)
    PROBE 61936.850 read side fetches slot 0 with write pointer 044, write side pointer 045
    PROBE 61980.650 core takes the register set without a request (19 takes, 18 requests)
    ERROR 82880.550 ns: case core_b decision 0: got fff (symbol 7, reliability 255, mark 1), want ff8 (symbol 0, reliability 255, mark 1)

The other two resets fail in the same way when the far domain misses them.
A 3 ns ``fe_rst_n`` left the read side on its old read pointer, and the run
stalled with 1 of 16 decisions. With the overflow toggle set beforehand, the
same pulse also set OVERFLOW, because the fabric did not see the reset that
cleared the toggle. A 3 ns ``hresetn``, released between two ``clk`` edges,
reset the registers but not the core's start, so the old run went on with
the reset values of the step and reliability shifts.

The scratch runs also swept the pulse length at ten phases 1.7 ns apart,
with the recovery sequence of the ``reset_min`` run. Only the decisions were
judged. The following table gives the number of phases that failed.

=========== ====== ====== ====== ====== ================================
Reset       3 ns   6 ns   10 ns  15 ns  20 ns to 70 ns, in 5 ns steps
=========== ====== ====== ====== ====== ================================
rst_n       10     6      4      1      0
fe_rst_n    6      0      0      0      0
all three   0      0      0      0      0
=========== ====== ====== ====== ====== ================================

The testbench's host releases ``hresetn`` at an ``hclk`` edge, so its
length could not be swept below one cycle. A 3 ns pulse with an asynchronous
release failed at 5 of 8 phases 1 ns apart.

2 Rule
======

The rule now stands in the specification, section 5.3. The clocks run at
the shift period or are stopped, because the bypassed release is timed
against one shift period only. With the clocks running, each reset alone is
held for four cycles of the slowest clock that takes it through a
synchronizer: two synchronizer stages, the edge that clears the logic behind
them and one more for a first sample lost to metastability. The far ends are
then cleared before the release, which in test mode reaches the reset's own
domain at once. The following table gives the lengths.

=========== =================== ============ ============ ====================
Reset       Far-end clocks      Cycles       Shift clock  Functional periods
=========== =================== ============ ============ ====================
rst_n       hclk, fe_clk        4 of fe_clk  160 ns       70 ns (65.1)
fe_rst_n    clk, hclk           4 of hclk    160 ns       40 ns
hresetn     clk                 4 of clk     160 ns       30 ns (29.2)
=========== =================== ============ ============ ====================

With every clock stopped, only the three resets together are allowed. They
overlap for one shift period, and the clocks stay stopped for one shift
period after the last release, which is the bound that the shift constraints
put on each reset's path to its clear pins. A shorter pulse of one reset, or
one reset alone with the clocks stopped, must be followed by all three
together.

The sweep of section 1 saw no failure from 20 ns for ``rst_n`` and from 6 ns
for ``fe_rst_n``. The margin to 70 ns and 40 ns covers the metastable first
sample, which the simulator does not model, and the register handshake,
whose extra transfers the decisions do not always show.

3 Tests added
=============

The testbench keeps its 12 runs. ``reset_min`` runs its four cases again in
test mode, each reset at its own minimum and in mid-traffic, and adds a pulse
of all three between clock edges. ``reset_sweep`` repeats its core and fabric
passes in test mode, at 12 offsets through a register transfer. Every case
compares the decisions with the model's. The following table lists the
cases of ``reset_min``.

==== ===================== ================== ===============================
Kind Reset, length         Cases              Access after the release
==== ===================== ================== ===============================
0    rst_n, 70.0 ns        core_a, core_b     start in the first cycle in
                                              which the fabric sees the core;
                                              decisions read every cycle
1    fe_rst_n, 40.0 ns     min_a, min_b1      sample at the first fe_clk
                                              edge; OVERFLOW must stay 0
2    hresetn, 30.0 ns      min_a, min_bv      CTRL write in the first hclk
                                              cycle
3    all three, 70 ns      min_a, min_b2      STEP write in the first hclk
                                              cycle, sample at the first
                                              fe_clk edge
4    all three, 1.0 ns     min_a, core_b      as kind 3
==== ===================== ================== ===============================

Kind 4 falls in a gap with no rising edge of any clock, which is what the
block sees of a pulse with its clocks stopped. Before kind 1, 257 words are
offered with RUN at 0 and a core reset empties the buffer, so that the
overflow toggle is set when the front-end reset clears it. Kinds 0 and 4
recover on samples other than those left in the buffer: with ``min_b1`` the
stale words of ``min_b2``, which has the same samples, hid a stale pointer
in kind 0 until an extra decision showed it in the next case, and hid it in
kind 4 altogether.

The pulse lengths were read with probes in a scratch copy::

    PROBE rst_n low 70.000 ns, released 222745.100
    PROBE fe_rst_n low 40.000 ns, released 267181.750
    PROBE first fe_clk edge after fe_rst_n at 267196.254: smp_valid 1 write 1
    PROBE hresetn low 30.000 ns, released 327228.100
    PROBE first hclk edge after hresetn at 327237.100: sel 1 trans 10 write 1 addr 00

In ``reset_sweep`` the test-mode ``hresetn`` is released at the first
``hclk`` edge after 30 ns, so it lasts 31 ns to 40 ns.

4 Failing demonstrations
========================

Each change was made in a copy of the tree, and the copy's testbench was
built and run on its own. For the three shorter pulses only the three runs
named were made, and for the two RTL faults all 12. The following table
gives the results.

==================================================== ======================= ==============================
Change                                               Runs failing            Runs passing
==================================================== ======================= ==============================
test-mode rst_n 3 ns                                 reset_min, reset_sweep  reset_fe
test-mode fe_rst_n 3 ns                              reset_min               reset_sweep, reset_fe
test-mode hresetn 3 ns, released between clk edges   reset_min               reset_sweep, reset_fe
RTL: front-end reset synchronizer without bypass     reset_min, reset_fe     the other 10
RTL: write pointer without its asynchronous clear    reset_min (kind 4 only) the other 11
==================================================== ======================= ==============================

The first failing lines were::

    rst_n 3 ns, reset_min kind 0:
    ERROR 287886.450 ns: case core_b decision 0: got e7d (symbol 5, reliability 207, mark 1), want ff8 (symbol 0, reliability 255, mark 1)
    rst_n 3 ns, reset_sweep:
    ERROR 507127.350 ns: case sweep_b decision 0: got ffd (symbol 5, reliability 255, mark 1), want a4a (symbol 2, reliability 73, mark 1)
    fe_rst_n 3 ns, reset_min kind 1:
    ERROR 365901.550 ns: case min_b1 decision 0: got 18e (symbol 6, reliability 49, mark 0), want b15 (symbol 5, reliability 98, mark 1)
    ERROR 2354333.950 ns: case min_b1: 1 of 16 decisions after 2000 us
    ERROR 2354358.100 ns: after the reset: STATUS.OVERFLOW is 1, want 0
    hresetn 3 ns, reset_min kind 2:
    ERROR 415943.050 ns: case min_a decision 21: got 7f8 (symbol 0, reliability 255, mark 0), want 5c0 (symbol 0, reliability 184, mark 0)
    no bypass, reset_min kind 1:
    ERROR 365901.550 ns: case min_b1 decision 0: got ff8 (symbol 0, reliability 255, mark 1), want b15 (symbol 5, reliability 98, mark 1)
    no asynchronous clear, reset_min kind 4:
    ERROR 535195.850 ns: case core_b decision 0: got e7d (symbol 5, reliability 207, mark 1), want ff8 (symbol 0, reliability 255, mark 1)

The missing bypass is also caught by the test-mode part of ``reset_fe``
that was there before. The write pointer without its asynchronous clear is
caught by kind 4 alone, because every other reset holds the clocks running
while the pointer's synchronous clear acts.

5 Results
=========

Both levels passed the testbench and coverage checks, run on commit 93e9b0f
with the three files of this work changed. The commands were::

    signoff run signoff/mlse_top.toml --only bench -j 8 --out build/signoff/f2_bench
    signoff run signoff/mlse_branch.toml --only bench -j 8 --out build/signoff/f2_bench_branch
    signoff run signoff/mlse_top.toml --only coverage -j 8 --out build/signoff/f2_coverage
    signoff run signoff/mlse_branch.toml --only coverage -j 8 --out build/signoff/f2_coverage_branch

The following table gives the figures. The times before the change are
those of the unchanged testbench built the same way at the start of this
work.

============================= ============== ==============
Figure                        Before         After
============================= ============== ==============
reset_min, simulated time     206 us         581 us
reset_min, wall time          0.33 s         1.04 s
reset_sweep, simulated time   414 us         825 us
reset_sweep, wall time        0.65 s         1.46 s
12 runs, simulation, top      5.7 s          7.6 s
Lines covered, top            not run        939 of 939
Branches covered, top         not run        322 of 322
Lines covered, partition      not run        384 of 384
Branches covered, partition   not run        104 of 104
============================= ============== ==============

The bench check gave 17 of 17 items at the top and 15 of 15 at the
partition, and 7.6 s and 7.9 s of simulation. Every run stays far inside its
20 s budget. The 5.7 s before is the figure of the mutant record.

6 Weaknesses and what was not checked
=====================================

- The testbench's clocks run at their functional periods, so the lengths
  were simulated there only. The shift-clock figures (160 ns) were not
  simulated.
- The simulator samples a changing input cleanly. The fourth cycle of each
  length, for a metastable first sample, is argued and was not seen, and the
  tests at the minimum pass with a wide margin over the 20 ns and 6 ns at
  which the sweep first passed.
- The recovery and removal of the bypassed release against running clocks,
  and the one-shift-period bound that the rule rests on, were not timed in
  this work.
- Kind 4 and the earlier 2 ns core pulse of ``reset_fe`` are far shorter
  than the 40 ns overlap that the rule asks for with stopped clocks. They
  check the asynchronous clears only.
- The testbench sees an extra register transfer only when it changes the
  decisions or a register read. The extra transfers of section 1 were seen
  with probes in a scratch copy.
- The sweep of section 1 ran on an earlier scratch copy of the testbench,
  ten phases per length, and judged decisions only.
- ``fe_rst_n`` is tested at one phase in test mode. Only the core and
  fabric resets are swept through a register transfer.
- A sub-cycle ``hresetn`` needs an asynchronous release, which the host
  does not make, so its failing run used an edited copy.
- A stale pointer shows only where the stale words differ from the expected
  ones. A change of the case files could hide it again.
- The mutant check and the gate-level simulation were not run.
- The scratch runs, the length sweep and the failing demonstrations of
  sections 1 and 4 ran on copies taken while other changes stood
  uncommitted in the tree (the tap hold RTL, the case generator and several
  case files). The sign-off runs of section 5 were repeated after those
  changes were committed.
