.. ===========================================================================
.. spec.rst
.. Specification of the MLSE detector
.. ===========================================================================

=============================================
MLSE Detector for IHP SG13G2: Specification
=============================================

1 Design
========

The block is a four-branch diversity maximum-likelihood sequence detector
for 8-PSK over a channel with two symbols of memory. A trellis state is the
pair of the two previous symbols, s = (x[n-1], x[n-2]), with the index
8*x[n-1] + x[n-2], so the trellis has 64 states of eight transitions each.
The transition from predecessor p = (a, b) with the new symbol c leads to
the successor (c, a). Every survivor carries its own estimate of the channel
(per-survivor processing): three complex taps h0, h1 and h2 for each of the
four diversity branches, updated by LMS along the surviving path.

The block has two levels. The partition ``mlse_branch`` is hardened once and
placed four times, as ``u_branch0`` to ``u_branch3``, one for each diversity
branch. The top ``mlse_top`` holds the sample buffer, the four-branch metric
combiner, the compare-select over the path metrics, the survivor memory with
its traceback, the decision queue and the AHB-Lite registers. ``mlse_top`` is
the level that chip integration receives. It is released in two speed grades,
with four and with eight transition lanes, which differ only in the lane count
LANES and what follows from it (section 10).

The following table gives the main figures.

============================== ===========================================
Figure                         Value
============================== ===========================================
Core clock                     137 MHz (7.30 ns)
Transition lanes (LANES)       4 or 8, one speed grade each (section 10)
Clock cycles per symbol        64 * 8 / LANES + 16 = 144 (80 at 8 lanes)
Symbol rate                    0.95 Msym/s (1.71 Msym/s at 8 lanes)
Recursion latency              15 cycles, at most 16
Memories                       18 SRAM macros (section 6)
Traceback depth                8 to 64 symbols
============================== ===========================================

2 Arithmetic
============

2.1 Number formats
------------------

All values are two's complement integers. The following table gives the
formats. A tap carries four fractional bits relative to a sample, so a tap
value of 16 has the weight of one sample step.

================= ====== ==========================================
Quantity          Bits   Meaning
================= ====== ==========================================
sample I, Q       10     one branch's received sample
known symbol      3      training symbol, 0 to 7
tap I, Q          16     channel tap, sample step / 16
tap word          32     {Q[15:0], I[15:0]}
prediction I, Q   19     sample step / 16
error I, Q        20     sample step / 16
squared error     15     0 to 32,767, sample steps squared
branch metric     17     0 to 131,068
path metric       20     modulo 2^20
================= ====== ==========================================

2.2 Rotation by a symbol
------------------------

Symbol k stands for the unit point exp(j*k*pi/4). Multiplying a complex value
(x, y) by symbol k is the rotation R_k, computed exactly as follows. The
scaling by 1/sqrt(2) uses the constant 181/256 (0.70703) with the product
rounded toward minus infinity::

   ks(v)      = floor(v * 181 / 256)
   (x1, y1)   = (ks(x) - ks(y), ks(x) + ks(y))    if k is odd
              = (x, y)                            if k is even
   R_k(x, y)  = ( x1,  y1)                        if k div 2 = 0
              = (-y1,  x1)                        if k div 2 = 1
              = (-x1, -y1)                        if k div 2 = 2
              = ( y1, -x1)                        if k div 2 = 3

The conjugate of symbol k is symbol (8 - k) mod 8, so multiplication by the
conjugate is R_((8-k) mod 8).

2.3 Prediction and squared error
--------------------------------

For branch r, the transition from predecessor (a, b) with the new symbol c
predicts the sample from the predecessor's taps::

   P(c, a, b) = R_c(h0) + R_a(h1) + R_b(h2)

with each sum taken component by component, in full precision. The error
against the branch's sample y = (yI, yQ) at the same symbol is::

   e = (16 * yI - P_I, 16 * yQ - P_Q)

The squared error rounds each component to whole sample steps, half up, and
saturates::

   ei = floor((e_I + 8) / 16)
   eq = floor((e_Q + 8) / 16)
   sq = min(ei^2 + eq^2, 32767)

The sum R_a(h1) + R_b(h2) is common to the eight transitions of one
predecessor, so the partition forms it once per issue.

2.4 Branch metric and training
------------------------------

The branch metric of a transition is the sum of the four branches' squared
errors, at most 4 * 32,767 = 131,068. While the sample of symbol n carries
the training flag, every transition whose new symbol c differs from the
known symbol k[n] gets the branch metric 131,068 in place of the sum.

The compare-select of symbol n is forced while the sample of symbol n-2
carried the training flag. Every successor (c, a) then takes the predecessor
(a, k[n-2]), whatever the metrics. Without this rule a training sequence does
not converge from poor seed taps, because all branch errors saturate, the
matching transitions then cost the same as the penalty, and every candidate
ties. Symbols before the start count as data symbols.

2.5 Compare-select
------------------

Path metrics are 20-bit numbers modulo 2^20. A metric u is less than v when
(u - v) mod 2^20 is 2^19 or more. For symbol n, each successor (c, a) has the
eight candidates::

   cand(b) = PM[n-1](a, b) + BM[n](c, a, b)   mod 2^20,   b = 0..7

The winner b* is the candidate that is less than every other, and among equal
candidates the one with the lowest b. The forced rule of section 2.4
overrides this choice. The successor's new metric is PM[n](c, a) = cand(b*).
At a start every path metric is 0.

The modulo compare is exact while any two compared metrics differ by less
than 2^19. Candidates of one successor differ by at most the spread of the
path metrics plus one branch metric. With full connection after two symbols
the spread stays within 2 * BMmax, and a forced compare-select can raise it
by one more branch metric while training ends. The largest difference is then
4 * 131,068 = 524,272, which is below 2^19 = 524,288.

2.6 LMS update
--------------

Each successor (c, a) is written the taps of its winning predecessor
(a, b*), updated along the winning transition. With the predecessor's taps h0,
h1 and h2 of branch r, the error e of section 2.3 for the transition
(c, a, b*) and the step shift mu of the symbol::

   u0 = R_((8-c) mod 8)(e)
   u1 = R_((8-a) mod 8)(e)
   u2 = R_((8-b*) mod 8)(e)
   h_k' = sat16(h_k + floor(u_k / 2^mu))      for each component, k = 0, 1, 2

sat16 limits a value to -32,768 .. 32,767. The division by 2^mu is an
arithmetic right shift. mu is 0 to 15, so the step size is 2^-mu.

The taps' rotations of section 2.3 and the error's conjugate rotations here
are the same R_k, but the partition builds them twice. The taps' rotation is
one set of functions for 16-bit components, shared by the prediction and the
LMS update. The error has 19-bit components, and its sign is applied after
the shift by mu, with floor(-v / 2^mu) formed as the inverted
floor(v / 2^mu) plus one when no bits were shifted out. The error's
difference and sum are shifted once and then chosen for every conjugate,
so the error's rotation is written at its own width in the LMS update.

3 Symbol schedule
=================

3.1 Issue order
---------------

The detector works on one symbol at a time. Its 64 predecessors are issued
in groups: in group g (g = 0..7) the predecessors (g, b), b = 0..7, are issued
in order of b. Each issue covers LANES transitions, so a predecessor takes
8 / LANES issue cycles, and its transitions c = s * LANES + l go to lane l in
its slice s. The eight successors (c, g) of group g are decided at the end of
the group, after their eight candidates have arrived one per issue. A symbol
takes 64 * 8 / LANES issue cycles and then 16 idle cycles, in which the last
group's recursion completes. With samples waiting and decisions taken, a
symbol starts every 64 * 8 / LANES + 16 cycles.

3.2 Recursion
-------------

The recursion from a predecessor's tap read to the write of the successors
that it wins is pipelined as in the following table. Cycle 0 is the clock
edge at which the tap address enters the macro.

===== ============================================================= =========
Cycle Stage                                                         Level
===== ============================================================= =========
0     tap address into the macro (port A)                           partition
1     read data registered at the macro's pins                      partition
2     taps times 181/256                                            partition
3     rotations, partial sum, predictions and complex errors        partition
4     squares, sum of I and Q, saturation, output register          partition
5     contribution input register                                   top
6     four-branch sum and training penalty                          top
7     candidate metric, path metric plus branch metric              top
8     running compare-select, one-cycle recurrence                  top
9     winner output register                                        top
10    winner input register                                         partition
11    winner taps from the hold buffer, times 181/256               partition
12    rotations, prediction and error of the winning transition     partition
13    error times the conjugate symbols, shifted by mu              partition
14    tap update, saturation, write data register                   partition
15    first successor write (port B)                                partition
===== ============================================================= =========

The recursion latency, from the read of a group's last predecessor to the
group's first successor write, is 15 cycles and must not exceed 16. The
write port then writes the group's eight successors on consecutive cycles in
the order c = 0..7.

3.3 Order of reads and writes
-----------------------------

The tap memories hold two pages. During symbol n, port A reads page n mod 2
and port B writes the successors into page (n+1) mod 2. Symbol n+1 reads
predecessor (g, b) at cycle 80 + 8g + b of symbol n's time (at 8 lanes), and
that state was written as successor (c, a) = (g, b) at cycle 8b + 7 + 15 + g.
The write comes first when 7b + 22 < 80 + 7g, which leaves 9 cycles at
g = 0, b = 7. At 4 lanes the read falls at cycle 144 + 16g + 2b and the
write at cycle 16b + 15 + 15 + g, because the latency counts from the
group's last issue, that of slice 1. That leaves 114 + 15g - 14b, or 16
cycles at g = 0, b = 7. The path metrics follow the same order with more
margin.

Every tap or path-metric read of an entry (page or bank included) must follow
the write of that entry for the previous symbol, in an earlier cycle, and
every write must follow the read of the entry's previous contents. The RTL
asserts both rules in simulation.

The write page, the branch sample and the step shift of a group travel with
the group through the hold buffer, because the last group's writes run into
the next symbol.

At 8 lanes the winners of group g reach the partition at cycle 10, one cycle
after the first read of group g+2. The hold buffer therefore keeps the taps of
three groups. At 4 lanes two would suffice.

3.4 Tap hold slots
------------------

The three group slots of the hold buffer are taken in turn, so the slot of
group g is loaded next by the group three places later, in the same symbol
or the next. In the numbering of section 3.2, a group loads the sample, step
shift and write page of its slot at cycle 1 of its first issue, and the taps
of each predecessor at cycle 2 of that predecessor's read. The LMS update
fetches the group's eight winners at cycles 11 to 18 of its last issue.

A slot must not be loaded before the cycle of the last fetch from its
previous group. A load in that cycle is allowed, because the fetch takes the
old contents at the same clock edge. A group takes 64 / LANES issue cycles,
so the slot's next load comes 3 * 64 / LANES + 1 cycles after the group's
first issue and its last fetch 64 / LANES + 17 cycles after it. The margin
is therefore::

   M = 2 * 64 / LANES - 16

M holds for the sample, step and page, and the taps have one cycle more.
Across a symbol boundary the 16 idle cycles of section 3.1 are added. The
following table gives a group's issue cycles and the margins in cycles at
both settings of LANES, which agree with those measured in the tap hold
margin record of the runs.

======= ============ ============ ============ ==============
LANES   Issue cycles Fields       Taps         Across symbols
======= ============ ============ ============ ==============
4       16           16           17           32
8       8            0            1            16
======= ============ ============ ============ ==============

With symbols at the shortest spacing, the next symbol's first group load
falls in the cycle of the last fetch of group 7. The fetches of the last
groups must therefore take the sample, step and page from their slots, not
from the issue registers. The RTL asserts the slot rule in simulation, and
also that a slot changes only at its own loads.

4 Survivors and decisions
=========================

4.1 Survivor memory
-------------------

Each symbol writes one row of the survivor memory at row n mod 256. The row
holds the winner b* of every successor, 3 bits each, with bit k of b* in
macro k. Successor (c, a) is kept at bit 8a + c, so that group a writes byte a
of each macro with a byte mask, on both kits.

4.2 Best state and margin
-------------------------

After symbol n the best state is the one with the least path metric (by the
modulo compare), and among equal metrics the one with the lowest bit position
8a + c. The margin is the least of (PM[n](s) - PM[n](best)) mod 2^20 over the
63 other states.

4.3 Traceback
-------------

The traceback depth D (8 to 64) is taken when the detector is started. After
symbol n, with n >= D, the traceback starts at the best state s and reads the
rows of symbols n, n-1, ..., n-D+1. At each row the state s = (c, a) becomes
(a, b) with b the row's entry at bit 8a + c. After D rows the state is
(x[n-D], x[n-D-1]), and the decision for symbol n-D is its first symbol. So
symbol m is decided after symbol m + D, and no decision leaves until D + 1
symbols have been written.

The best state of symbol n is found by a scan of the new metrics, one per
cycle. Its result is registered 10 cycles after the compare-select of the
last group, and the traceback starts in the next cycle. It reads one row per
cycle from row n downward. Each survivor write takes the memory for one cycle
and the read waits. A row's entry selects the next state in the cycle after
its pin register loads, so only the bit select depends on the data. The following table gives the length of
a traceback at depth 64, from its start to the decision.

=========================== ======== ==========
Step                        8 lanes  4 lanes
=========================== ======== ==========
row reads                   64       64
survivor writes in between  8        3
start, pin register, step   3        3
total                       75       70
=========================== ======== ==========

Both totals are below the symbol period (80 and 144 cycles), so a traceback
ends before the next one starts.

4.4 Reliability and frame mark
------------------------------

The reliability of the decision made after symbol n is
min(255, margin >> rs), where rs is the reliability shift taken at symbol n's
first issue. When the sample of symbol n carries the training flag and the
taps have converged, the margin is close to the training penalty of section
2.4, so the decision reads 255 at any reliability shift below 9.

The frame mark is set on the decision for symbol m when the sample of
symbol m carries the training flag and either m is the first symbol after the
start or the sample of symbol m-1 does not. It therefore marks the first
training symbol of each preamble, and travels with that symbol through the
traceback delay. Decisions for training symbols leave the port like all
others.

4.5 Decision queue
------------------

Decisions leave in symbol order through a queue of eight entries, of which
the output register is one. A symbol starts only when the queue has room for
every decision in flight, so no decision is ever dropped. A decision is in
flight from its symbol's start until it enters the queue. The free entries
must be at least the decisions in flight, plus one where the new symbol is at
least D symbols after the start. When the sink holds ``dec_ready`` low, the
detector stops taking samples and the sample buffer fills.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has three clocks, asynchronous to each other. The following table
gives them.

========= ========== =================== =============== ====================
Clock     Port       Period, func        Period, shift   Domain
                                         and capture
========= ========== =================== =============== ====================
core      clk        7.30 ns (137 MHz)   40 ns           partitions, trellis,
                                                         survivor, decisions
front end fe_clk     16.276 ns           40 ns           sample buffer write
                     (61.44 MHz)                         side
fabric    hclk       10.0 ns (100 MHz)   40 ns           AHB-Lite registers
========= ========== =================== =============== ====================

5.2 Modes
---------

The block has three modes. In ``func`` the clocks run at their functional
periods, with ``scan_en`` and ``test_mode`` at 0. In ``shift`` both are 1 and
every clock port carries the 25 MHz shift clock. In ``capture``, ``test_mode``
is 1 and ``scan_en`` is 0, and every clock port is pulsed at the shift rate,
so each clock is timed at 40 ns. Setup uncertainty is 3% of each period and
hold uncertainty 50 ps, with 5% on-chip variation derates on cells and nets,
early and late. The following table gives what each mode holds and the paths
that it is for.

========= ======= ========= ============ ====================================
Mode      scan_en test_mode Clocks       Paths
========= ======= ========= ============ ====================================
func      0       0         functional   functional paths; resets through
                            periods      their synchronizers
shift     1       1         40 ns        scan chains; resets past their
                                         synchronizers
capture   0       1         40 ns        functional paths and clock-gate
                                         enables, with the resets past their
                                         synchronizers
========= ======= ========= ============ ====================================

A capture is the pulses that the tester gives the clock ports with ``scan_en``
at 0, between the load and the unload of the chains. Each clock port is driven
from a tester channel of its own, at the shift period. Within a domain a pulse
launches and captures on one balanced tree, so the paths of a domain are timed
as in ``func``, at 40 ns, with ``test_mode`` taking ``rst_n`` and ``fe_rst_n``
past their synchronizers to the clear pins of their domains (section 5.3). The
three trees are not balanced against each other: at the slow corner the core
clock reaches its registers 1.0 to 1.4 ns after the front-end and fabric
clocks, in either grade. A crossing that one tester cycle launches and
captures, with the clocks pulsed in step or a few nanoseconds apart, would
race, and its hold cannot be met by construction.

For that reason the crossings of section 5.4 stay asynchronous in ``capture``,
as in the other two modes: the constraints bound each of them by one shift
period and check no hold on it. The tester must pulse at most one clock in
each capture cycle, so that a crossing launched by one pulse is taken at a
later pulse of the receiving clock, at least one shift period after it, or it
must mask the flip-flops that receive a crossing. It changes ``rst_n`` and
``fe_rst_n`` only with the clocks stopped or between capture pulses, at least
one shift period before the next pulse, because the capture constraints bound
their paths by that period as the shift constraints do.

``scan_en`` is held by case analysis in every mode, so its own change between
the shift and the capture, which reaches the scan flip-flops and the test
enables of the clock gates, is not timed. The tester changes it only while
the clocks are stopped, at least one shift period before the next pulse, on
both sides of a capture.

5.3 Resets
----------

Each domain has an active-low reset: ``rst_n`` for the core, ``fe_rst_n`` for
the front end and ``hresetn`` for the fabric. ``rst_n`` and ``fe_rst_n`` are
asserted asynchronously and released through a two-stage reset synchronizer
of their own domain. ``hresetn`` is released synchronously to ``hclk`` by the
fabric, as AHB-Lite requires, so the AHB-Lite slave takes it without a
synchronizer and accepts a transfer in the first cycle after its release.
``test_mode`` bypasses the synchronizers.

A reset reaches the logic of another domain only through a two-stage
synchronizer of that domain, which synchronizes its assertion as well as its
release, and there it clears the receiving logic synchronously. The Gray
pointers and handshake toggles that cross the same boundary pass through
three stages, so the clear of ``rst_n`` or ``fe_rst_n`` arrives no later
than the pointer or toggle that the reset changed. ``hresetn`` clears the
fabric end's request toggle asynchronously, at once, and the cleared toggle
reaches the core's three-stage synchronizer by a path from the same port
under the same bound of one fabric cycle, 10 ns against a 7.3 ns core
cycle. It can therefore arrive one ``clk`` edge ahead of the two-stage
reset. The core then copies the registers' reset values, with no start, one
cycle before the reset clears the copy, and the sequencer stops for the
reset in the next cycle, which is harmless.

The following table says what each reset alone does.

=========== ================================================================
Reset       Effect
=========== ================================================================
rst_n       Clears the core domain: partitions, sequencer, path metrics,
            survivor control, decision queue, the core's copy of the
            registers and the read side of the sample buffer. The write side
            of the sample buffer and the fabric end of the register handshake
            are cleared through their synchronizers. The AHB-Lite registers
            keep their values and are sent to the core once after the
            release. The detector then starts no symbol before a seed load.
fe_rst_n    Clears the write side of the sample buffer, and through its
            synchronizer the read side, so the buffer is empty. A symbol in
            progress completes. It neither sets nor clears the overflow
            flag.
hresetn     Resets the AHB-Lite slave and registers to their reset values,
            and through its synchronizer the core's copy of the registers
            and the core end of the handshake. The detector stops after the
            symbol in progress and needs a seed load before it runs again.
=========== ================================================================

No port accepts a transfer while the logic behind it is in reset, as that
logic sees the reset. The write side of the sample buffer sees the core's
reset through its synchronizer, which starts at "running" when the
front-end reset releases (Ports, Registers and Rules, section 2). Samples
presented while the write side is in reset, or while it sees the core in
reset, are discarded and are not counted as an overflow; a sample at the
first two ``fe_clk`` edges after ``rst_n`` falls is handled as if the core
were running. The decision port holds ``dec_valid`` low while the core is
in reset.

In ``func`` mode each reset is held low for at least four cycles of the
slowest clock that takes it through a synchronizer: 70 ns for ``rst_n``,
40 ns for ``fe_rst_n`` and three ``hclk`` cycles for ``hresetn``. That
covers the two-stage synchronizers of every domain that the reset reaches
and the handshake that it must clear.

In ``test_mode`` the synchronizers of ``rst_n`` and ``fe_rst_n`` are
bypassed, and each reaches every clear pin of its own domain directly, in
assertion and in release. The synchronizers that carry a reset into the
other domains are not bypassed. They take it as data on their own clocks, so
it reaches another domain only while that domain's clock runs. The following
table says what each reset alone does in ``test_mode``.

=========== ================================================================
Reset       Effect in test mode
=========== ================================================================
rst_n       Clears the core domain at once, and releases it at once. The
            decision port holds ``dec_valid`` low from the assertion. The
            write side of the sample buffer and the fabric end of the
            register handshake see the reset through their synchronizers, as
            in ``func``, and the first sample is taken at the third
            ``fe_clk`` edge after the release. The registers are sent once
            after the release, and no symbol starts before a seed load.
fe_rst_n    Clears the write side of the sample buffer at once, and releases
            it at once, so a sample presented in the first ``fe_clk`` cycle
            after the release is written. The read side sees the reset
            through its synchronizer. A symbol in progress completes. It
            neither sets nor clears the overflow flag.
hresetn     As in ``func``. It has no synchronizer in its own domain in
            either mode.
=========== ================================================================

The release of ``rst_n`` and ``fe_rst_n`` in ``test_mode`` is timed against
one shift period only, so the tester runs every clock at the shift period or
stops it while it applies a reset. With the clocks running, a reset alone
must be held low for at least the length in the following table. Each length
is four cycles of the slowest clock that takes the reset through a
synchronizer: two synchronizer stages, the edge that clears the logic behind
them and one more for a first sample lost to metastability. Every far end is
then cleared before the release, which in ``test_mode`` reaches the reset's
own domain at once. ``hresetn`` is released at an ``hclk`` edge, so its
length is rounded up to whole ``hclk`` cycles. The lengths at the functional
periods are the ones that the testbench applies.

=========== =================== ============ ============ ====================
Reset       Far-end clocks      Cycles       Shift clock  Functional periods
=========== =================== ============ ============ ====================
rst_n       hclk, fe_clk        4 of fe_clk  160 ns       70 ns (4 x 16.276)
fe_rst_n    clk, hclk           4 of hclk    160 ns       40 ns (4 x 10.0)
hresetn     clk                 4 of clk     160 ns       30 ns (4 x 7.3,
                                                          3 hclk cycles)
=========== =================== ============ ============ ====================

With every clock stopped, a reset clears only its own domain, because the
synchronizers that carry it to the other domains need their clocks. The
three resets must then be low together. While all three are low, every
flip-flop is cleared directly, with the clocks running or stopped. They must
overlap for at least one shift period (40 ns), and stopped clocks stay
stopped for one shift period after the last release, because the shift
constraints bound each reset's path to its clear pins by that period.

A shorter pulse of one reset, or one reset alone with the clocks stopped,
can leave the domains out of step. After such a pulse of ``rst_n`` the core
can take the register set without a request, and the read side of the sample
buffer can act on a stale write pointer. After one of ``fe_rst_n`` the read
side keeps its old read pointer, and OVERFLOW can be set. After one of
``hresetn`` the core keeps its start and runs on with the registers' reset
values. The tester must then assert all three resets together before the
detector is used.

5.4 Crossings
-------------

The following table lists the crossings between domains.

=================== ============== ========================================
Crossing            From, to       Scheme
=================== ============== ========================================
sample buffer       fe_clk, clk    Gray pointers through three-stage
                                   synchronizers; data held in the macro
register set        hclk, clk      toggle request and acknowledge; data held
                                   stable while a transfer is pending
overflow event      fe_clk, hclk   toggle through a three-stage synchronizer
resets              each to each   two-stage synchronizers
=================== ============== ========================================

After the later release of ``rst_n`` and ``hresetn`` the whole register set is
sent once. Both ends of the handshake and the core's copy are cleared by
either reset.

5.5 Configuration timing
------------------------

The sequencer takes the step shift and the reliability shift at each
symbol's first issue, so a write applies from a whole symbol on. The
traceback depth is taken only at a start. A start is a seed load: the
sequencer waits for the symbol in progress to complete, writes the twelve
seed words into page 0 of every state, clears the path metrics and the symbol
count, and takes the traceback depth. A start counts from the cycle in which
its set reaches the core's copy, so no symbol starts in that cycle. The
sequencer holds the copy from the seed load's first cycle to its last (199
cycles), so the depth and the twelve seed words come from one set, and a
set that arrives meanwhile lands after the load.

The symbol in progress is complete when SYMBOL_CYCLES + 8 cycles have passed
since its first issue, which covers the partitions' last successor writes,
and its decision, if any, has entered the queue. The three seed words of a
partition leave 66 cycles apart, and the first issue after them leaves 198
cycles after the first seed word. The training history is cleared with the
path metrics, so the symbols before the start count as data symbols.

While ``hresetn`` is low, as seen through the core's two-stage synchronizer,
the detector forgets its start and drops a start that is still pending. A
seed load that it interrupts completes, but the detector stays stopped.

5.6 Clock slew
--------------

The slew at every pin of the clock networks, from a clock port through the
buffers, inverters and clock gates to the clock pins of the registers,
memories and partitions, must be at most 0.25 ns at the slow corner. The
constraints of both levels carry it in every mode as a clock-path limit on
every clock. The following table gives what the limit protects, with the
kit's slow-corner Liberty figures.

======================== ========================================================
Clock pin or path        Effect of a slow clock edge
======================== ========================================================
register                 The flip-flops' setup and hold are characterised at
                         0.019 and 0.516 ns of clock slew only and interpolated
                         between them. Sign-off holds their clock pins to
                         0.150 ns at the typical corner, which is 0.23 ns at
                         the slow corner for an edge that a cell drives.
memory                   The hold required at the address and enable pins grows
                         by up to 0.14 ns from 0.05 to 0.20 ns of clock slew and
                         by up to 0.18 ns at 0.25 ns, against a memory lead of
                         0.50 ns (section 6).
clock gate               The minimum pulse width at the clock pin grows from
                         0.36 ns at a sharp edge to 0.59 ns at 0.25 ns, against
                         a high phase of 3.65 ns. The tree's buffers and
                         inverters delay rising and falling edges within 7 ps
                         of each other up to 0.35 ns of slew, so duty-cycle
                         distortion does not bind.
insertion delay          A lightly loaded buffer's delay grows by 0.33 ns per ns
                         of input slew at the slow corner and by 0.16 ns at the
                         fast corner, so a slow edge shifts the memory lead
                         between corners and between the router's and
                         sign-off's extraction.
clock port               Each clock port drives one first buffer at its pin
                         (section 5.7), so the chip's driver, which the
                         constraints take as ``sg13g2_buf_4``, sees a short net
                         and one load. At the top the first buffers of ``clk``
                         and ``hclk`` drive the 750 um down the north channel.
======================== ========================================================

The limit keeps the memories' hold growth under half their lead and the
registers near sign-off's typical figure. The layout builds every tree, and
sizes every first clock buffer, to 0.18 ns on its own estimate of the wires,
which is the limit over 1.37, the most by which sign-off's extraction raised
the slew of a long clock wire over the router's. That leaves 0.07 ns of the
limit in hand at the slow corner.

The constraints hold the same 0.25 ns at the typical and fast corners, so the
slow corner binds. A cell's output transition at the typical and fast corners
is 0.65 and 0.42 of that at the slow corner (``sg13g2_buf_8`` at 0.19 pF), and
a wire's part of the slew changes by about 11% between the RC corners, so a
network that meets the limit at the slow corner lies below about 0.22 ns at
the typical corner and 0.20 ns at the fast corner. Registers must in addition
meet sign-off's 0.150 ns at the typical corner.

5.7 Port buffers
----------------

Every port that switches has a buffer of its own, which the repairs leave
alone, and where that buffer stands depends on how far the port's net runs.
An input whose net reaches reset or scan enable pins, through the trees or
other buffers, or reaches any load more than 200 um from its pin, has its
buffer at the pin. The net that the chip drives then ends at the pin, where a
partition's timing view lumps it, and the long wire hangs on a driver of the
level's own, which the repair may buffer against crosstalk. An output whose
driver stands more than 200 um from its pin has its buffer beside that
driver, and the buffer drives the wire to the pin. Every port buffer takes
the least drive, up to ``sg13g2_buf_16``, that keeps 0.25 ns at the far end
of its net (the loads of an input's buffer, the pin of an output).

Each clock port drives one first clock buffer at its pin, ahead of the
register tree, the memory branches and any root delay alike, so it adds the
same delay to every sink and is counted in the tree's insertion delay. It
takes the least drive that keeps 0.18 ns at its loads (section 5.6).

The layout finds these ports from the constraints' clocks and from the pins
that each net reaches, not from a list of names. The following table gives
the port buffers of each level and grade in release 1.5.

=================================== ========== ========== ========== ==========
Port buffers                        Partition  Top        Partition  Top
                                    4 lanes    4 lanes    8 lanes    8 lanes
=================================== ========== ========== ========== ==========
Inputs into reset or scan enable    2          4          2          4
Other inputs at the pin             54         60         67         60
Outputs beside their driver         8          50         9          50
First clock buffers                 1          3          1          3
=================================== ========== ========== ========== ==========

The reset and scan enable inputs are ``rst_n`` and ``scan_en`` in the
partition, and ``rst_n``, ``fe_rst_n``, ``hresetn`` and ``scan_en`` at the
top. The first clock buffers are ``sg13g2_buf_4`` at every port.

5.8 Clock trees
---------------

Every clock tree is built balanced, with no skew on purpose, behind the
first clock buffer of its port (section 5.7). The memories' clock pins leave
the tree and get branches of their own that lead the registers (section 6),
and at the top the four partitions' clock pins are sinks of the core
clock's tree. The top's memory branches take a repeater at least every
700 um, because an 840 um hop down the north channel of the eight-lane top
reached 0.259 ns of slew.

The tree builder balances a partition's clock pin by the latest register
that the partition's view states (``max_clock_tree_path``), while the port
budgets and the memory leads count from the registers' mean. Each session
that writes a view therefore also writes the mean and latest register
arrival of each clock port beside the Liberty (``LEVEL_CORNER.insertion``),
at the same ideal port edge as the Liberty's first table point. Behind the
tree the top places ``sg13g2_buf_8`` stages beside each partition clock
pin, one at a time, until the partition's mean register arrival lies within
0.05 ns of the mean of the top's own registers at the slow corner on the
layout's estimate. The view's table gives the delay that the pin's slew
adds.

The following table gives the trees on sign-off's extraction, with skew and
offsets at the slow corner, hold at the fast corner and setup at the slow
corner in sign-off's timing group. The rows of release 1.6 are from the
timing group's runs on its layouts and ``make clock-report`` on their
parasitics, and the hold buffers are counted by scripts/hold_buffers.py.
The rows of release 1.8, whose tops were laid out again from new RTL and
whose partitions are those of 1.6, are from the whole runs of its working
build and ``make clock-report``, with the hold buffers counted the same
way. An offset is the partitions' mean
register arrival less the top's, and release 1.4's offsets were measured on
its build with the views' own extraction.

==================== ======= ========== ========== ========== ==========
Figure               Release Partition  Top        Partition  Top
                             4 lanes    4 lanes    8 lanes    8 lanes
==================== ======= ========== ========== ========== ==========
skew, ns             1.4     0.163      0.198      0.175      0.181
skew, ns             1.5     0.204      0.188      0.192      0.148
skew, ns             1.6     0.179      0.127      0.177      0.172
skew, ns             1.8     0.179      0.215      0.177      0.202
hold buffers         1.4     93         171        160        626
hold buffers         1.5     223        267        155        576
hold buffers         1.6     197        397        261        628
hold buffers         1.8     197        336        261        931
partition offset, ns 1.4                -0.015                -0.074
partition offset, ns 1.5                +0.024                -0.211
partition offset, ns 1.6                -0.130                +0.036
partition offset, ns 1.8                +0.001                -0.125
setup, ns            1.4     +0.710     +0.456     +0.647     +0.103
setup, ns            1.5     +0.316     +0.561     +0.445     +0.480
setup, ns            1.6     +0.744     +0.766     +0.725     +0.683
setup, ns            1.8     +0.744     +0.616     +0.725     +0.634
hold, ns             1.4     +0.054     +0.019     +0.059     +0.065
hold, ns             1.5     +0.055     +0.030     +0.048     +0.023
hold, ns             1.6     +0.072     +0.058     +0.075     +0.028
hold, ns             1.8     +0.072     +0.056     +0.075     +0.069
==================== ======= ========== ========== ========== ==========

Release 1.4's views had no first clock buffer, and an ideal edge drove the
partition's whole port net. Their ``max_clock_tree_path`` (1.423 ns at
eight lanes) then lay below the partition's latest register (1.562 ns) and
near its mean (1.491 ns), so a tree balanced to it came out near the
registers' mean. With the first clock buffer the view states the latest
register (1.572 against 1.600 ns), and the eight-lane top balanced its own
registers to that. Its deeper register tree then slowed on sign-off's
extraction by about 0.13 ns more than the partition pins' branches, which
left the partitions 0.211 ns ahead in release 1.5. The stages at the pins
take the first part, and the eight-lane partitions now sit 0.036 ns behind
the top's registers. At four lanes they sit 0.130 ns ahead on the layouts
of release 1.6 (2.420 against 2.550 ns), where the tree stage's estimate
had them within 0.05 ns: the top's register tree slowed on sign-off's
extraction by more than the partition pins' branches, as at eight lanes
in release 1.5. That drift is not corrected after routing, and it costs
the four-lane top hold buffers (397, against 267 in release 1.5). The tops
of release 1.8 came out the other way: the four-lane partitions at the
top's mean, the eight-lane partitions 0.125 ns ahead, with 931 hold
buffers at that top.

The four-lane partition's skew rose in release 1.5 to 0.204 ns, and is 0.179 ns on the layouts of release 1.6. The tree
builder gave 0.136 ns on its own estimate, against 0.093 ns in release 1.4,
before any step that release 1.5 added behind the tree, so the rise comes
from the placement that it was given (spare clusters placed before the
chains are stitched, input buffers at the pins). The early end is the leaf
by the clock pin that clocks the input registers of ``seed_data``,
``cmd_sample`` and ``u_tap_hold.s1_group`` (1.470 ns), and the late end is
the group behind ``u_tap_hold.g_entry[23]`` (1.674 ns). Its cost is in
hold buffers. Of the 223, 130 delay the D inputs of the registers of the
ports ``win_select``, ``seed_data``, ``cmd_sample``, ``cmd_state`` and
``cmd_step``, which the partition's inputs launch at the mean-arrival
register. Without them, at the fast corner on the layout's estimate, those
registers capture 0.082 ns after that register (``win_select_q[10]``,
release 1.4: 0.058 ns), and 20 of the 96 lie under the 0.02 ns hold margin
(release 1.4: none). Of the 0.024 ns, 0.009 ns is derate on the longer
shared clock path, which holds the first clock buffer, because the layout's
timer gives no credit for a shared path. Setup and hold at sign-off are
unchanged.

5.9 Reset distribution
----------------------

Every reset net is distributed by a buffer tree that the layout plans, and
no repair changes it afterwards. The reset nets are found from the netlist
as the nets of at least 64 loads of which nine in ten are ``RESET_B`` pins.
These are ``rst_n`` in the partition, and at the top the core reset behind
its synchronizer and test-mode multiplexer, the front-end reset behind its
synchronizer and ``hresetn``.

The partition's reset has the least time of any reset path. Its input
delay is 4.38 ns of the 7.3 ns period, so the tree from the pin to the
farthest register must stay well under 2 ns at the slow corner.

Each tree is built from its registers up. The registers are cut by place
into groups of at most 8, the fanout limit, and each group's leaf buffer
is placed amid it. The leaf buffers are grouped the same way, level by
level, until 8 top buffers are left for a port's tree or one for a
synchronizer's tree. The tree is then fed from its root as follows:

* A port's buffer stands at its pin (section 5.7). The test-mode
  multiplexer behind a synchronizer gets a repeater beside it, since a
  ``sg13g2_mux2_1`` cannot hold a long wire.
* Repeaters are placed at an even pitch of at most 400 um on the way from
  the root to the middle of the top buffers. The way first runs away from
  the pin's edge and then across, so that at the top it follows the north
  channel instead of crossing a partition.
* A tree net whose pins span more than 560 um is split into two halves,
  each behind a buffer set as far toward its half as the driver's net
  allows, and the halves are split again while they are too wide. In
  practice this applies to the nets near the top of each tree.

The layout tool's crosstalk estimate names a reset net from about 600 um
of span even behind ``sg13g2_buf_16``, which sets the 560 um limit. Nets
above 200 um get twice the usual spacing on every routing layer (the rule
``reset_space``). This adds margin in the routed layout, but the estimate
was not seen to change with it.

The buffers are sized for speed. A leaf buffer takes the least drive that
keeps 0.15 ns of slew at its registers. Every buffer above the leaves is
at least ``sg13g2_buf_8``, and every buffer driving a net wider than 200 um
is ``sg13g2_buf_16``. The port buffer of a reset input also keeps 0.15 ns
at its loads.

The following table gives the trees of release 1.6 with their stages from
the root's driver to the registers (``make tree-depth``) and the worst
recovery and removal slack of the ``func`` mode over the three corners
(sign-off's timing group).

======================= =============== =============== =============== ===============
Tree                    Partition,      Top, 4 lanes    Partition,      Top, 8 lanes
                        4 lanes                         8 lanes
======================= =============== =============== =============== ===============
``rst_n``               8 or 9 stages   none            8 or 9 stages   none
Core reset              none            10 to 13        none            12 to 16
Front-end reset         none            4 to 6          none            4 to 8
``hresetn``             none            8 or 9          none            8
Recovery slack          +0.790 ns       +2.254 ns       +0.783 ns       +1.928 ns
Removal slack           +0.415 ns       +0.422 ns       +0.423 ns       +0.409 ns
======================= =============== =============== =============== ===============

The top's stages are bound by the 560 um limit on the way from the north
pins down the channel and across the band. Release 1.4 had 4 or 5 stages on
``hresetn``, whose port net the estimate named at 0.77 of the supply.

5.10 Timing with metal fill
---------------------------

Sign-off extracts the routed database, which holds no metal fill. The fill
is drawn into the stream afterwards (section 12.1), as pieces of up to
5 x 5 um on Metal1 to Metal5 at least 1.0 um from drawn metal and of up to
10 x 10 um on TopMetal1 and TopMetal2 at least 3.0 um from it, and it adds
capacitance to the wires beside it. Every slack of both levels must also
be met with the fill in place.

The fill of a level's own cell is read from its filled stream and added to
a copy of its routed database. Fill that the top draws over a placement of
the partition lies over the partition's wires, so it is moved into the
partition's own place and joined with the partition's fill. The four
placements are joined into one, so that the single extraction of the
partition bounds each of them. Activ and GatPoly fill lie below every wire
and are left out.

Each level is then extracted three times with the final stage's rules, cut
resistances and corner factors: without fill, with the fill as fill objects
of the database and with the fill as wires of a grounded net. The router's
extraction reads fill objects as floating metal, which passes on only part
of a coupling, whereas a grounded shape holds all of it. On the partition
the fill objects add half the capacitance that grounded fill adds, net by
net, so grounded fill bounds the effect from above. The following table
gives what the check (``make fill-timing``) times and requires.

================= ============================================================
Item              Rule
================= ============================================================
Levels            each level alone with its own constraints (the top with the
                  partition's views), and the top flat with both levels'
                  netlists and parasitics
Modes, corners    functional, shift and capture, each at the slow and the fast
                  corner, setup and hold
Slack             the worst slack of every clock and of every port group
                  (ports by the first word of their name) must be met with
                  floating and with grounded fill
Extraction        without fill it must equal ``final.spef`` within 0.1 fF on
                  every net
Reports           a missing report, section or clock, or a line that cannot
                  be read, fails the check
================= ============================================================

The check reads the fill that the fill stage draws (section 12) into the
streams of the routed levels. The following table gives the worst slack in
the functional mode, in ns, without fill and with grounded fill
(``make fill-timing`` and ``make lanes8-fill-timing`` on the layouts of
release 1.7, build/checks/fill_timing/fill_timing.rst of each grade).

============ ============= ========== ========== ========== ==========
Level        Check, corner 4 lanes               8 lanes
------------ ------------- --------------------- ---------------------
\            \             without    with       without    with
============ ============= ========== ========== ========== ==========
Partition    setup, slow   0.704      0.534      0.701      0.543
Partition    hold, fast    0.065      0.050      0.067      0.052
Top          setup, slow   0.737      0.705      0.651      0.443
Top          hold, fast    0.055      0.058      0.030      0.043
Flat top     setup, slow   0.704      0.534      0.655      0.356
Flat top     hold, fast    0.052      0.053      0.030      0.043
============ ============= ========== ========== ========== ==========

Grounded fill costs at most 0.299 ns of setup slack, on the core clock of
the flat eight-lane top, where the worst path runs from the top's core
reset synchronizer into a partition, and the worst hold slack moves by at
most 0.015 ns, because fill slows the data about as much as the clock.
Floating fill, which the router's extraction reads for fill objects, costs
about half as much: the partitions' worst setup is 0.607 and 0.599 ns with
it, the tops' 0.714 and 0.523 ns. Release 1.6, with the kit's sparser fill,
lost at most 0.106 ns. These figures are on the router's extraction, whose
worst slack without fill differs from sign-off's by up to 0.04 ns. No fill
keep-out is needed for timing. Should a later layout miss with fill, the
check names the nets that lose most, and the fill stage must keep fill
further from them or from the roots of the clock and reset trees that they
belong to.

6 Memories
==========

The 18 macros are listed in the following table. Every macro's read data is
registered in flip-flops placed at its pins, with no logic in between,
because the slow-corner clock-to-output of these macros is 5.15 to 5.5 ns of
the 7.30 ns period. The sample word is registered in flip-flops before the
sample buffer's write pins, because the sample port's minimum input delay
leaves no hold margin at the macro. A pin register loads only in the cycle
after a read, behind a clock gate enabled by the registered read enable, and
no path relies on write-through. The memories, clock gates and synchronizers
stand behind wrappers, with one version of each memory and clock-gate wrapper
per kit.

================= ===== ================================= ==================================
Role              Count IHP macro                         sky130 reference macro
================= ===== ================================= ==================================
tap memory        12    RM_IHPSG13_2P_256x32_c2_bm_bist   sky130_sram_1kbyte_1rw1r_32x256_8
sample buffer     3     RM_IHPSG13_2P_256x32_c2_bm_bist   sky130_sram_1kbyte_1rw1r_32x256_8
survivor memory   3     RM_IHPSG13_1P_256x64_c2_bm_bist   2 x sky130_sram_1kbyte_1rw1r_32x256_8
================= ===== ================================= ==================================

A tap memory holds tap k of one branch for every state, at word
{page, state}, with the word's top address bit at 0. The sample buffer holds
an 84-bit sample word over three macros. The IHP two-port macro has no
collision handling, so a read and a write of one address never fall in the
same cycle. The macros' clock pins are clocked ahead of the surrounding registers,
which adds read time and eases their address hold (0.85 ns) and data hold
(1.0 ns) at the slow corner. The following table gives the lead that the
layout aims at, the mean arrival of the registers of the clock less the
memory's, at the slow corner.

============ ======================= ========= ================================
Clock        Memories                Lead, ns  Reason
============ ======================= ========= ================================
``clk``      all 18, both levels     0.50      read time and address hold
``fe_clk``   sample buffer, write    0.75      data hold at the fast corner
============ ======================= ========= ================================

The sample buffer's write side has over 12 ns of setup in hand, and in
release 1.4 its hold at the fast corner was 0.019 ns at a lead of 0.53 to
0.57 ns, so it takes the larger lead. The routed stage reads each branch's
lead on extracted wires and adds or removes stages beside the memory until
it lies within 0.10 ns of its aim.

7 Floorplan
===========

The die is a rectangle of about 2:1 with the partitions in two rows of two
and the top's band between the rows. ``u_branch0`` is at the northwest corner
in R0, ``u_branch1`` at the northeast in MY, ``u_branch2`` at the southwest in
MX and ``u_branch3`` at the southeast in R180, so that every partition's pins
lie on its band side near the die's vertical centre line. Inside the
partition, taps 0 and 1 stand side by side on the far edge with their pins
toward the logic, and tap 2 at the outer end of the band edge.

In the band, the sample buffer's macros sit at the west end and the survivor
memory's at the east end, all with their pins facing the band's centre. The
combiner and compare-select sit at the centre, between the partitions' pin
windows. The north partitions stand 15 um in from the die's north edge, so the
top owns a strip there for the AHB-Lite, clock and reset pins. Channels
between partitions are 30 um wide. The north channel holds no logic, but the
buffers of the north edge's input and clock pins stand at its top, and
repeaters on the wires down it stand along it. Macros keep 40 um halos on their pin
edges. The sizes of the four-lane grade follow from the first synthesis and
are derived in the run record of the first placement (Run record: first
placement of both levels), and those of the eight-lane grade in section 10.4.
Release 1.3 derived the sizes of both grades again from the cells' growth in
the routed layouts (section 10.4).

8 Power, scan and clock gating
==============================

Partitions route signals on Metal1 to Metal5, with a grid of Metal5 straps
(crossing the macros' Metal4 supply pins) and TopMetal1 straps, which are the
partition's supply pins. The top adds TopMetal2 straps over the whole die,
joined to the partitions' TopMetal1. The static drop limit of 3% is shared as
1.5% in the partition and 1.5% in the top, since their drops add.

Every flip-flop is scanned, in chains of at most 500 flip-flops, the spare
flip-flops included (section 11.3). A partition has 8 chains and the top 16
of its own, kept apart by clock domain. No chain
ends on a synchronizer's first stage. Clock gates use the kit's gate with a
test enable through ``mlse_clock_gate``, and every register group with an
enable stands behind one.

9 Sizing
========

LANES is 4 or 8, so that a predecessor's eight transitions split evenly.
Every build gives it as the define ``MLSE_LANES``, which has no default. The
following table gives the first synthesis of the partition at both settings,
at the slow corner with the 7.30 ns constraint (Run record: first synthesis
of the branch partition).

======= ======== ======== ============ =======
LANES   Cells    Logic    Flip-flops   Macros
======= ======== ======== ============ =======
8       19,710   15,707   3,842        3
4       17,506   13,660   3,667        3
======= ======== ======== ============ =======

The four-lane setting brings the partition nearest the planned 17,000 cells
and is the first speed grade. A symbol takes 144 cycles (0.95 Msym/s), which
the requirements accept, and the write-before-read margin of section 3.3
grows to 16 cycles. The eight-lane setting is the lane count that the
requirements planned, and it is the second speed grade (section 10). Each
grade's floorplan is sized from its own synthesis (sections 7 and 10.4).

The top's own logic was estimated at 16,000 cells for 8 lanes. It
synthesizes to 13,180 cells at 4 lanes, of them 5,319 flip-flops and 55
clock gates. The combiner's input sums and the compare-select lanes are as
wide as LANES, so they halve at 4 lanes. A synthesis of the top with LANES
set to 8 and the same constraints gave 14,881 cells and 5,702 flip-flops,
so the lane count accounts for 1,701 cells of the difference. The other
1,119 cells lie below an estimate that was made by hand and were not broken
down further.

Layout adds clock tree, hold, repair and port buffers and the tie cells of
the memories' unused inputs. ``make cell-count`` gives each kind of added
cell per level against the estimates, from the synthesized netlists and the
routed layouts.

The repairs before routing aim at zero setup slack on the layout's
estimate, which reads about 0.5 ns worse than sign-off's extraction at
global route. The partition's repair on the routed and extracted database
aims at 0.70 ns of setup slack instead, because its extraction reads within
0.05 ns of sign-off's, and the worst data paths were otherwise left about
0.1 ns under release 1.4's margin behind chains of fanout buffers from the
earlier repairs. It resized 37 cells at four lanes and 67 at eight, and
added no setup buffers (Run record: partition setup back to release 1.4).

10 Speed grade with eight lanes
===============================

10.1 Selection
--------------

The detector is released in two speed grades, which release 1.2 holds
together. The eight-lane grade sets LANES to 8, so a symbol takes 80 cycles
(1.71 Msym/s at 137 MHz). The function, the decision stream, the ports and
their budgets, the clocks, modes and resets, the 18 macros, the recursion of
section 3.2 and the arrangement of the floorplan are those of the four-lane
grade. The two grades are given in the following table.

=========================== ========================= =========================
Figure                      lanes4                    lanes8
=========================== ========================= =========================
LANES (``MLSE_LANES``)      4                         8
Cycles per symbol           144                       80
Symbol rate at 137 MHz      0.95 Msym/s               1.71 Msym/s
Partition pins              181                       245
Partition die area goal     1,380,000 um2             1,444,000 um2
Top die area goal           7,260,000 um2             7,593,000 um2
Sign-off configurations     ``mlse_branch``,          ``mlse_branch_lanes8``,
                            ``mlse_top``              ``mlse_top_lanes8``
=========================== ========================= =========================

Both grades come from the same sources. Every file list and design file of a
grade gives ``MLSE_LANES``, so a build that omits it does not compile and no
build falls back to four lanes unseen. A grade's two levels build together
in a folder of the grade. The limits of each grade's sign-off configurations
hold its lane count and symbol period, as the testbench prints them, and
its die areas as goals. The four-lane layouts of release 1.2 are those of
release 1.1.

Both grades keep the cell names ``mlse_top`` and ``mlse_branch``, because
their tops have the same ports, pin edges and port budgets and a chip holds
one detector. A chip selects the grade by the hand-off set that it reads and,
for RTL simulation, by ``MLSE_LANES``. The manifest of each set names the
grade of every file (MLSE Detector: Integration Notes, section 2).

10.2 Partition interface
------------------------

At 8 lanes every issue covers the eight transitions of a predecessor, so
``contrib_data`` carries eight 16-bit squared errors (128 bits) and the
partition has 245 pins against 181. Two parts of the interface keep the
four-lane form without a function:

- ``cmd_slice`` is held at 0 by the sequencer and has no load in the
  partition. The port stays so that both grades' partitions have the same
  ports apart from the bus width.
- Bit 15 of each squared error is always 0, because the error saturates at
  32,767 (section 2.3). The field keeps 16 bits in both grades.

The sign-off configuration of the grade's partition lists ``cmd_slice`` as an
unread input. Bit 15 of a squared error leaves an output register whose input
synthesis does not reduce to a constant, so the structure check finds no
constant output and the bits are not listed.

10.3 Schedule
-------------

Sections 3.3, 3.4 and 4.3 give the margins at 8 lanes. The write-before-read
margin of the tap memories is 9 cycles. The tap hold's field margin is 0
cycles, its tap margin 1 cycle, and 16 cycles across a symbol boundary. A
traceback at depth 64 takes 75 of the 80 cycles. The recursion therefore
stays at 15 cycles, because a 16th cycle would make the field margin -1.
If timing ever needs a 16th cycle, the hold buffer must first keep the
sample, step and page once per symbol, selected by the write page, in both
grades.

10.4 Size and outline
---------------------

The following table gives both grades' cell counts against the estimates,
which were made for 8 lanes. Memories are not counted. The placed count
excludes fill and antenna diodes, and the total counts four partitions and
the top's own cells. The figures come from ``make cell-count`` of each grade
on the layouts of release 1.3 (Run record: area and power recovery).

======================== =========== =========== =========== ===========
Figure                   Estimate    8 lanes     4 lanes     8 / estimate
======================== =========== =========== =========== ===========
Partition, synthesized   17,000      19,752      17,524      1.16
Top's own, synthesized   16,000      14,881      13,190      0.93
Total, synthesized       84,000      93,889      83,286      1.12
Partition, placed                    24,040      21,528
Top's own, placed                    23,016      20,218
Total, placed                        119,176     106,330
======================== =========== =========== =========== ===========

Layout adds 27% to the synthesized cells at eight lanes and 28% at four.
Most of it is the
buffering that the cells' fanout limit of 8 and the slew and capacitance
limits need on long or wide nets, among them the reset and scan enable
trees, and the clock trees.

The partition's outline follows from its synthesis as in section 7. The
cells, with each flip-flop at the size of its scan twin, take 400,451 um2
at 8 lanes (369,327 um2 at 4). They grow by 12% for the clock tree and
repair and, with the three tap memories (288,800 um2), fill the core at 52%
utilization. The core keeps the aspect of 2.6 and the core-to-die margins
(4.32 um and 3.78 um). The top's die is two partitions, the 30 um channel
and 4.80 um side margins wide. Its height adds the south margin, two
partitions, the band between the rows and the 15 um north strip. The top's
own cells take 450,897 um2 at 8 lanes (413,578 um2 at 4) and grow by 18% for
the clock tree and repair. The band holds them at 59% of the room that its
six memories and their halos leave. The following table gives the outlines
of both grades.

======================== ======================== ========================
Figure                   8 lanes                  4 lanes
======================== ======================== ========================
Partition core           1,923.84 x 737.10 um     1,871.04 x 721.98 um
Partition die            1,932.48 x 744.66 um     1,879.68 x 729.54 um
Partition die area       1,439,041 um2            1,371,302 um2
Band between the rows    423.4 um                 415.8 um
Top die                  3,904.80 x 1,931.58 um   3,799.20 x 1,893.78 um
Top die area             7,542,434 um2            7,194,849 um2
======================== ======================== ========================

The locked goals of the eight-lane limits, 1,444,000 um2 for the partition
and 7,593,000 um2 for the top, are the outlines of release 1.2 with 2% of
room. The outlines above lie 0.34% and 0.67% below them. The
partition's pins are packed from its band-side end, and in the top the
contribution bus lies within 161 um and the winner bus within 232 um of the
die's vertical centre line.

10.5 Scan
---------

The grade's partition has 3,858 flip-flops in its 8 chains of at most 500,
which leaves 142 places. The stitching of the grade's layout puts 483 of
them on chains 3 and 7 and 482 on each other chain, which the scan shift of
the routed netlists measured (Run record: eight-lane grade, first pass,
section 5). A change that adds more flip-flops to the partition
(such as a retiming register across the eight lanes' errors) needs a ninth
chain, and so new scan ports at both levels. The top keeps its 16 chains,
with 5,702 flip-flops against 5,319 at four lanes.


11 Spare cells and metal-only changes
=====================================

11.1 Reserve
------------

Every level carries spare cells, so that a fix found after the base masks
are ordered can be wired in the metal layers alone. The spare cells stand in
clusters of 15, chosen for the fixes that this logic is likeliest to need: an
inverted or gated enable, a changed select, a corrected bit and one more
register stage. The following table gives one cluster.

========== ==================== ======= =====================================
Kind       Cell                 Count   Use
========== ==================== ======= =====================================
inv        sg13g2_inv_2         2       inversion, a delay pair
nand2      sg13g2_nand2_2       2       gating, any two-input function
nor2       sg13g2_nor2_2        2       gating, any two-input function
aoi21      sg13g2_a21oi_2       1       an enable or a clear on a term
oai21      sg13g2_o21ai_1       1       an enable or a set on a term
mux2       sg13g2_mux2_2        2       a changed select or a bypass
xor2       sg13g2_xor2_1        1       a corrected bit or parity
buf        sg13g2_buf_4         2       a repeater on a long net
dff        sg13g2_sdfrbpq_1     2       one more register bit, with reset
========== ==================== ======= =====================================

A cluster also holds its own tie cells, four ``sg13g2_tielo``, and takes
321.1 um2 in all. Each level gets 2% of its
synthesized cells as spare cells, rounded up to whole clusters, which is
1.3% to 1.7% of its placed cells. The following table gives the reserve of
each level and grade.

================================ ========== ========== ========== ==========
Figure                           Partition  Top        Partition  Top
                                 4 lanes    4 lanes    8 lanes    8 lanes
================================ ========== ========== ========== ==========
Synthesized cells, as placed     17,524     13,175     19,752     14,872
Clusters                         24         18         27         20
Spare cells                      360        270        405        300
Tie cells of the spares          96         72         108        80
Area of spares and ties, um2     7,708      5,781      8,671      6,423
Spare flip-flops                 48         36         54         40
================================ ========== ========== ========== ==========

11.2 Placement
--------------

The clusters are placed after the first global placement, before the scan
chains are stitched and before the incremental placement, fixed, so that the
logic is spread around them. Units in
which fixes are likeliest get clusters of their own, amid their cells: the
tap store control (3) and the LMS update (3) in the partition, and the
AHB-Lite registers (2), the register-set crossing (2), the sequencer (2)
and the decision queue (2) in the top. The cells of such a unit are split
along x into as many groups as it gets clusters, and each cluster goes to
the mean place of a group.

The other clusters stand on a square lattice over the standard-cell area,
that is, over the 20 um bins that the first placement filled to 25% or
more. Its pitch is the largest at which that area holds as many lattice
points as clusters remain: 180 um in both partitions, 260 um in the
four-lane top and 200 um in the eight-lane top. The middle of every
cluster keeps 60 um from the die edge and from every memory and partition,
which keeps the pin windows, the port buffers, the memories' pin sides and
their clock stages clear. A cluster takes three rows and about 30 um, and
moves to the nearest bin with room where its place is taken.

Clusters are named from the lower left, row by row, ``c00`` upward, and
every cell is named ``spare_<cluster>_<kind>_<n>`` (tie cells
``spare_<cluster>_tielo_<n>`` and ``spare_<cluster>_tiehi_<n>`` on the nets
``spare_<cluster>_lo_<n>`` and ``spare_<cluster>_hi_<n>``). The layout
writes the clusters with their places and clocks to
``reports/spare_cells.txt``, and ``make spare-check`` lists every spare cell
of the routed levels, which the hand-off sets carry.

11.3 Connections
----------------

Every input of a spare gate is tied low, at most 8 inputs to a tie cell of
the same cluster. The outputs are left open. A spare flip-flop is a register
ready for a fix, with its D tied low. Its CLK pin is a sink of the clock tree,
so that a fix never touches a clock net. Each cluster's flip-flops take the
clock of most of the 64 nearest registers (of the unit's own registers for a
unit's cluster), and every clock of a level has flip-flops in two clusters at
least. The following table gives the spare flip-flops by clock.

========== ============= ============= ============= =============
Clock      Partition     Top           Partition     Top
           4 lanes       4 lanes       8 lanes       8 lanes
========== ============= ============= ============= =============
clk        48            28            54            34
fe_clk                   2                           2
hclk                     6                           4
========== ============= ============= ============= =============

The flip-flop's RESET_B takes the reset that most of the 64 nearest registers
of its clock use, and its SCE the scan enable, before the trees are built.
The reset and scan enable trees are then built on the placed registers with
the spare flip-flops among their loads, so each one hangs on a leaf of its
domain's tree within the fanout limit of 8, beside its own cluster. A fix's
register therefore takes its domain's reset with no new wire beyond the
cluster. A repair may put one buffer below such a leaf where a leaf's wire
runs long, which the spare check allows.

The spare flip-flops are stitched into the scan chains of their clock, in
place order like every other flip-flop, so the chains stay within 500
flip-flops and balanced: 465 and 466 in the four-lane partition, 489 in the
eight-lane partition, 340 and 341 (four lanes) and 368 and 369 (eight
lanes) on the top's ``clk``, 153 on ``fe_clk`` and 436 and 434 on ``hclk``.
An unused spare shifts its neighbour's bit like any register, and a fix's
register is scanned with no change to the chains. The scan shift check and
sign-off's scan figures count them.

Spare and tie cells are fixed and kept from every later stage (the
flip-flops from the clock tree on, since the chains and the reset, scan
enable and clock trees connect them first), so nothing moves, resizes or
removes them. Each spare cluster leaks
4.5 nW at the typical corner (Liberty), and each spare flip-flop's clock
pin draws about 3.6 uW at 137 MHz (0.022 pJ a cycle and 2.9 fF, typical
Liberty), which is 0.17 mW in a four-lane partition and 0.13 mW in the
four-lane top. The measured difference in power is given in Run record:
spare cells and metal-only changes.

11.4 Metal-only changes
-----------------------

A change is a file of connections under ``eco/``: ``net NAME`` creates a
net, ``connect INSTANCE/PIN NET`` moves a pin onto a net and ``disconnect
INSTANCE/PIN`` leaves it open. It may move any pin of a spare cell and the
inputs of other cells, and nothing else. The input check refuses every
other statement, among them any that would add, move, resize or remove a
cell, and a change that names a missing instance, pin or net, touches a
supply pin or an output of a cell that is no spare, leaves an input open or
leaves a net with no driver or two.

The change stage takes the routed level of the build as its start. It
frees the edited cells and nets from dont_touch, makes the connections,
takes the used spare pins off their ties, removes the wires of every
touched net and routes those nets again by an incremental global and
detailed route. Antenna faults are cured with metal only, and the stage
fails where the router found a marker or an antenna fault or where any
cell was added, moved, resized or removed. The variant's database, DEF,
netlist, parasitics and GDS go to a folder of their own, and the routed
level stays as it was. The variant is then proved equal to the RTL, which
a functional fix changes first, and judged by a sign-off configuration
whose frozen check keeps the base layers, every placement, the clock tree,
the outline and the pins of the start.

A change must keep the scan chains, which the proof cannot see because it
holds ``scan_en`` at 0. After the variant is written, each chain is traced
on it from its ``scan_in`` port through the SCD and Q links, which may pass
buffers and pairs of inverters, to its ``scan_out`` port, and compared with
the same chain of the routed level, flip-flop for flip-flop. Every SCE pin
is followed up through buffers to the driver of its scan enable tree. The
stage refuses a change that cuts, shortens, lengthens or reorders a chain
or that puts an SCE pin under another driver, and the variant is moved
aside. A change that relinks a chain on purpose declares the new links in
its file with the following statement.

=============================== ===============================================
Statement                       Meaning
=============================== ===============================================
``chain SOURCE SINK``           SINK follows SOURCE on its chain. SOURCE is a
                                flip-flop or a ``scan_in`` port of the level,
                                SINK a flip-flop or a ``scan_out`` port.
=============================== ===============================================

The expected chains are the stitched chains with each declared link put in
place, and the traced chains must equal them exactly. A declared chain
keeps the rules of stitching. It holds at most 500 flip-flops, all on the
chain's clock, and ends at the ``scan_out`` port of its index and not on the
first stage of a synchronizer. The chains of one clock differ in length by
at most one. Every flip-flop stays on a chain. A scan enable pin cannot be
declared off its tree. A variant with declared chains must pass the scan
shift on its netlist against its traced chain list.

The variant's GDS must equal the base GDS on every base layer. These are
all layers of the kit's layer table except Metal1 to Metal5, TopMetal1,
TopMetal2 and the vias between them, with every datatype of each, so the
fill of Activ and GatPoly (datatype 22) is included. Both layouts are
compared flat by XOR, and text labels are not compared.

A register clone shows the rules of a fix. The spare flip-flop must be on
the same clock as the register, ungated, and takes the register's D net.
Its reset and scan connections are its cluster's own, so the change
connects only D and moves loads onto the net that Q already drives to the
next scan input. Where the spare's reset leaf is not on the register's own
reset tree, the clone cannot stand in for it, and another cluster serves.

12 Fill and density
===================

12.1 Fill
---------

Every level is filled after its GDS is streamed, and the filled GDS is the
one that sign-off, the top's merge of the partition, the views and the
hand-off read. Two procedures draw the fill, and only their fill shapes
(datatype 22) are drawn into the level's own top cell; nothing else in the
stream changes.

* Activ and GatPoly: the kit's own fill procedure, with its metal steps
  turned off. It runs on a scratch copy of the stream that holds only the
  layers it reads, with the level's die as the frame on the seal ring layer
  and the keep-outs of section 12.2 on the nofill layers. The die is cut
  into four tiles of equal width that are filled side by side, each framed
  1.55 um inside its edges.
* Metal1 to Metal5, TopMetal1 and TopMetal2: the project's own metal fill
  (``flow/metal_fill.py``), one process a layer. The free area of a layer is
  the die less the level's drawn metal on it grown by the wire distance of
  the following table, less the keep-outs of section 12.2. It is opened to
  the least piece width, cut into pieces by a grid of gaps that starts at
  the die's lower left corner, and opened again. Where two pieces meet or
  come nearer than the gap at a corner, a box around that spot, grown by the
  gap and set out to the 5 nm grid, is cut away and the pieces are opened
  again; after three such rounds a fault left stops the stage. A case
  (``make fill-cases``) gives it two wires that meet at a corner: without
  the rounds it must stop, and with them it must end clean.

============================= ================= ================= =======================
Figure, um                    Metal1 to Metal5  TopMetal1 and 2   Kit's rule
============================= ================= ================= =======================
wire distance                 1.0               3.0               MFil.c 0.42, TM1Fil.c
                                                                  and TM2Fil.c 3.0
largest piece                 5.0 x 5.0         10.0 x 10.0       MFil.a2 5, TM1Fil.a1
                                                                  and TM2Fil.a1 10
gap between pieces            0.6               3.0               MFil.b 0.42, TM1Fil.b
                                                                  and TM2Fil.b 3.0
least piece width             1.0               5.0               MFil.a1 1.0, TM1Fil.a
                                                                  and TM2Fil.a 5.0
============================= ================= ================= =======================

The wire distance on Metal1 to Metal5 is more than the kit's 0.42 um, so
that fill stands farther from a wire than the wire's neighbour two tracks
away (track pitches of 0.42 and 0.48 um), and the free area still fills
every metal well above its minimum density (section 12.4). Release 1.6
used the kit's procedure on the metals too. Its squares on a fixed grid
seldom fit between the wires and the rails of the filler cells, and it
left Metal1 to Metal5 at 21 to 28% and TopMetal2 at 14 to 21% of the die,
under the kit's minima.

The stage takes one to one and a half minutes a level, the kit's Activ
step and the Metal1 fill being its longest parts: 55 s for the partition
and 82 s for the top at four lanes, 57 s and 90 s at eight lanes, with the
two grades filled side by side. A metal-only change keeps the fill of its
base and takes metal fill off only where its new or changed wires and vias
come within the wire distance; the metal fill then runs on the changed
layout inside the freed area alone, so every new piece lies inside a piece
that was taken off (section 11.4).

12.2 Keep-outs
--------------

The following table gives the areas that the fill keeps off and the reason
for each.

==================== ==================== ============= ==================================
Area                 Layers               Distance, um  Reason
==================== ==================== ============= ==================================
memory footprint     Activ, GatPoly,      2.0           the memory is the kit's block;
                     Metal1 to Metal4                   its LEF obstructs Metal1 to
                                                        Metal4, and the grid's Metal5 and
                                                        TopMetal1 straps cross it, so the
                                                        upper layers are filled over it
partition footprint  every layer          edge distance the partition arrives filled in
(top only)                                of the layer  its own GDS
pin shapes           the pin's layer      edge distance the next level's wires and vias
                                          of the layer  land on the pin
die edge strip       every layer          edge distance the next level's fill and wires come
                                          of the layer  up to the edge from outside
TopMetal2 lanes      TopMetal2            3.0 from the  the top's straps cross the
(partition only)                          strap         partition there
==================== ==================== ============= ==================================

The edge distance of a layer is 1.6 um on Activ, 1.1 um on GatPoly, 1.5 um
on Metal1 and Metal2, 2.0 um on Metal3 to Metal5 and 3.05 um on TopMetal1
and TopMetal2, so that the fill of two levels that abut keeps the kit's
spacing.

The clock trees were built and balanced on extraction without fill. Their
wires get no keep-out beyond the wire distance of every wire. A keep-out of
2 um around them took 9% (Metal2 and Metal3) to 18% (Metal5) of the
partition's die from the fill in release 1.6. Sign-off extracts the
database, which holds no fill, so the timing with fill is measured apart
(section 5.10).

12.3 TopMetal2 lanes
--------------------

The partition has no TopMetal2 of its own, so it fills TopMetal2 except in
lanes where the top's straps cross it. The lanes are taken from the top's
settings and released outline, since the partition is built first. The
straps of both supplies alternate at 37.8 um, half the strap pitch, from
the core's lower edge plus the strap offset, so their centres lie at
y = 17.38 + 37.8 k um in the top. In the partition's own coordinates the
north row (``u_branch0`` in R0 and ``u_branch1`` in MY) sees them at
2.14 + 37.8 k um at four lanes, and the south row (MX and R180) at
35.54 + 37.8 k um, so the lanes of the two rows lie 4.40 um apart and are
taken together. A lane is the strap's 2.2 um with 3.0 um on each side,
and the two rows' lanes give one lane of 12.6 um every 37.8 um at both
grades. ``make lanes-check`` confirms on the routed top that every TopMetal2
shape over a partition lies inside a lane, 3.0 um or more from its edges.

The partition's abstract obstructs the layers it occupies, Metal1 to
TopMetal1, and leaves TopMetal2 open. It needs no TopMetal2 obstruction
outside the lanes, because the top routes signals on Metal2 to Metal5 only,
its one use of TopMetal2 is the grid, whose straps are computed to lie in
the lanes and checked there, and an obstruction would only let the grid
generator cut straps that must cross.

12.4 Density
------------

The kit's density rules are run in the drc of every level and of every
change trial. The following table gives the rules, with the window rules
taken over 800 um windows at a step of 400 um.

============ ====================== ======================
Layer        Whole die, %           Any window, %
============ ====================== ======================
Activ        35 to 55               25 to 65
GatPoly      at least 15
Metal1 to 5  35 to 60               25 to 75
TopMetal1    25 to 70
TopMetal2    25 to 70
============ ====================== ======================

The following table gives the densities of every level after fill, from
the kit's density deck in sign-off's drc on the layouts of release 1.7
(Run record: own metal fill and density). ``make density-table`` gives
them before and after fill with the worst 800 um window of each layer.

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

Every global minimum and maximum is met at every level, and the deck
flagged no 800 um window at either level of either grade. Metal1 keeps the
least margin, 2.5 to 2.9 points over its minimum, because the cells' own
Metal1 leaves only the rows' free strips and the spaces over filler cells
to fill. Activ keeps 0.8 to 0.9 points from the kit's procedure, as in
release 1.6.

12.5 Open points
----------------

The top's drc leaves out the kit's extra rules, which had not finished
after an hour on the filled top in release 1.6; the partition's drc keeps
them. The metal fill holds its pieces to the extra rules' least width and
space itself (section 12.1), and the partitions' drc with the extra rules
found no fault in the fill.
