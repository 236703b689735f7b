.. ===========================================================================
.. 2026-12-24_tap_hold_margin.rst
.. Tap hold slot margin and partition mutant 14
.. ===========================================================================

=====================================
Run record: tap hold slot margin
=====================================

1 Runs
======

The partition's mutant check leaves mutant 14 alive, the test enable of
``u_tap_hold.g_group[2].u_gate`` inverted. Its equivalence in the mutants
record rested on a margin at the symbol boundary that was not measured. The
margins of the hold buffer's group slots were therefore measured in the main
testbench, derived from the schedule, written into the specification as
section 3.4, and asserted in the tap hold. The sign-off runs were::

    signoff run signoff/mlse_branch.toml --only mutants -j 8 --out build/signoff/f1_mutants_before
    signoff run signoff/mlse_branch.toml --only bench -j 8 --out build/signoff/f1_bench
    signoff run signoff/mlse_branch.toml --only mutants -j 8 --out build/signoff/f1_mutants
    signoff run signoff/mlse_branch.toml --only coverage -j 8 --out build/signoff/f1_coverage
    signoff run signoff/mlse_branch.toml --only design -j 8 --out build/signoff/f1_design
    signoff run signoff/mlse_top.toml --only bench -j 8 --out build/signoff/f1_top_bench

The first ran before the tap hold changed, the others after it. The
measurements and the failing demonstrations ran in copies of the RTL and
testbench outside the repository, and none of their monitoring is in the
RTL.

2 Measurement
=============

Monitoring added to a copy of the partition printed, for ``u_branch0`` in
every cycle, the group loads and tap entry loads of each slot, the LMS
fetches (``fetch_valid`` of the LMS update) and the first issue of each
group. A load or fetch is counted in the cycle whose closing edge takes it.
The margin of a slot is the cycle of its next load minus the cycle of the
last fetch from its previous group. A margin of 0 is legal, because the
fetch takes the old contents at the same edge. The 12 runs of the main
testbench were simulated at 4 lanes, and again with LANES set to 8 in the
copy's package, where the RTL built and all 12 runs passed.

The following table gives the figures over the 12 runs, in cycles. The
``registers`` run issues no symbol, and every other run gave the same
minima.

=============================================== ========== ==========
Figure                                          LANES 4    LANES 8
=============================================== ========== ==========
LMS fetches                                     189,336    189,369
Group loads of a slot after a fetched group     23,592     23,599
Sample, step and page, least margin             16         0
Loads at that margin                            14,792     14,796
Same, across a symbol boundary                  32         16
Taps, least margin                              17         1
Symbol spacing, least                           144        80
Last fetch of group 7 to next symbol's load     0          0
Symbol pairs at that spacing                    2,904      2,905
=============================================== ========== ==========

The last row is the figure that decides mutant 14. At the shortest spacing
the next symbol's first group load falls in the cycle of the previous
symbol's last fetch of group 7, in every pair. The margin that the mutants
record put at about one cycle is 0.

3 Derivation
============

A predecessor takes ceil(8 / LANES) issue cycles and a group G = 8 *
ceil(8 / LANES). With group g's first issue at cycle G * g, the slot's
sample, step and page load at cycle 1 of that issue and the taps at cycle 2
of each predecessor's read. The eight fetches come at cycles 11 to 18 of
the group's last issue, G * g + G - 1. The slot is loaded next by group
g + 3, at G * (g + 3) + 1. This gives::

    M         = G * (g + 3) + 1 - (G * g + G - 1 + 18) = 2 * G - 16
    M taps    = M + 1
    M symbols = M + 16
    boundary  = (8 * G + 16) + 1 - (8 * G - 1 + 18)    = 0

The symbol boundary adds the 16 idle cycles of a symbol. The last line
takes the next symbol's first issue at 8 * G + 16, the shortest spacing.

The following table evaluates these for every lane count from 4 to 8. 8 /
LANES is rounded up here, to the issue cycles that a predecessor's eight
transitions need. The package's ``SLICES = 8 / LANES`` is an integer
division and rounds down, to 1 at 5 to 7 lanes, which would leave
transitions unissued. The specification allows only 4 and 8, and the rows
for 5 to 7 also assume the pipeline of section 3.2 unchanged.

======= ================ ===== ===== ====== ========= ======== =====
LANES   ceil(8 / LANES)  G     M     Taps   Symbols   Boundary Legal
======= ================ ===== ===== ====== ========= ======== =====
4       2                16    16    17     32        0        yes
5       2                16    16    17     32        0        no
6       2                16    16    17     32        0        no
7       2                16    16    17     32        0        no
8       1                8     0     1      16        0        yes
======= ================ ===== ===== ====== ========= ======== =====

The figures at 4 and 8 lanes agree with the measurement.

4 Assertions
============

The tap hold gained a section of simulation checks after its read ports,
guarded by ``rst_n`` as the other assertions of the RTL are. The following
table gives them, with line numbers in ``mlse_tap_hold.sv``.

===== ================================================= =============================================================
Line  Check                                             Message
===== ================================================= =============================================================
265   A slot is loaded (fields or any entry) while it   tap hold slot N loaded before the last fetch of its group
      is owed, outside the cycle of its last fetch
268   A slot's sample, step and page differ from a      tap hold slot N changed its group fields without a load
      copy loaded on the free-running clock with the
      slot's gate enables (``group_load`` or
      ``scan_en``)
272   A tap entry differs from its copy, loaded the     tap hold slot N changed its entry E without a load
      same way with ``entry_load``
===== ================================================= =============================================================

A slot is owed from the load of its entry 7 until the eighth fetch, counted
from ``fetch_first`` as the LMS update counts it. The copies take the slots'
asynchronous reset, and compare with ``===`` so that unknown taps in a
four-state run compare equal to unknown copies.

The partition was synthesized from copies of the RTL with and without the
checks, with the project's synthesis script and constraints. The two
netlists were the same byte for byte (17,527 cells, 3,678 registers),
because the flags and copies have no reader outside the assertions.

5 Failing demonstrations
========================

Each check was made to fail once by a change in a copy of the RTL. Each
change ran the ``workload`` run in the simulator, and each that fired ran
again in a build with the options of the sign-off bench, which stops at the
first error. The following table gives the changes, the verdict of the
testbench's own checks and the assertion that fired.

==================================================== ===== ========== ==========
Change                                               LANES Testbench  Line fired
==================================================== ===== ========== ==========
``g_group[2]`` test enable inverted (mutant 14)      4     pass       268
``g_entry[5]`` test enable inverted                  4     300 errors 272
Two slots instead of three                           8     369 errors 265
Winner inputs delayed by one register                8     pass       265
Two slots instead of three                           4     pass       none
Unchanged RTL, all 12 runs                           8     pass       none
==================================================== ===== ========== ==========

The first message of each build with the sign-off bench's options was::

    [186000] %Error: mlse_tap_hold.sv:268: Assertion failed in mlse_tb.dut.u_branch0.u_tap_hold.unnamedblk9: tap hold slot 2 changed its group fields without a load
    [2836000] %Error: mlse_tap_hold.sv:272: Assertion failed in mlse_tb.dut.u_branch0.u_tap_hold.unnamedblk10: tap hold slot 0 changed its entry 5 without a load
    [2938000] %Error: mlse_tap_hold.sv:265: Assertion failed in mlse_tb.dut.u_branch1.u_tap_hold.unnamedblk9: tap hold slot 0 loaded before the last fetch of its group
    [2997000] %Error: mlse_tap_hold.sv:265: Assertion failed in mlse_tb.dut.u_branch1.u_tap_hold.unnamedblk9: tap hold slot 0 loaded before the last fetch of its group

Mutant 14 fires first just after reset, when slot 2 takes the inverted
issue page while its copy keeps the reset value. In the simulator, which
goes on after an error, it then fired at every symbol start at which slot 2
held group 6 or 7 of the ending symbol, for 16 or 32 cycles until the
slot's own next load. Two slots at 4 lanes leave a margin of exactly 0,
which the check allows, as the specification expects in section 3.3.

The unchanged RTL with the checks passed the 12 runs at 4 lanes in the
sign-off bench of both levels, the three review runs and the four-state
check run.

6 Mutant check
==============

The following table gives the partition's mutant check before and after the
change.

=============================== ============== ==============
Figure                          Before         After
=============================== ============== ==============
All modules, caught             29 of 30       29 of 30
Control logic, caught           16 of 20       16 of 20
Mutant 14                       survived       survived
Line coverage                   345 of 345     376 of 376
Branch coverage                 83 of 83       100 of 100
Main testbench, partition       12 of 12       12 of 12
=============================== ============== ==============

The draw and every verdict were the same in both runs, and only the run
that caught a mutant differed, because the testbench changed in the
working tree between them. The coverage before is that of the mutants
record.

Mutant 14 survives because the mutant check simulates the partition as a
netlist that it writes from the RTL without assertions, and that netlist
holds neither the new checks nor their copies. At the specified spacing the
mutant is equivalent in function mode, by the boundary margin of section 2
of this record.
Slot 2 takes the next symbol's fields at the edge that also takes the last
fetch of group 7, so no fetch sees them.

To see how close this is, the sequencer of a copy was set to start symbols
143 cycles apart. The unchanged RTL gave every decision right and failed
only the testbench's period check::

    ERROR 422761.250 ns: sustained symbol period 143.00 cycles, want 144

With mutant 14 added, the last fetches of group 7 took the next symbol's
write page, the tap store's read and write order checks fired, and 40
decisions were wrong.

7 Gate-level runs
=================

The top's whole sign-off on the rebuilt layouts then failed its gate-level
check in 12 of 24 items, every run of the random start state of seed 2::

    [172000] %Error: mlse_tap_hold.sv:268: Assertion failed in mlse_tb.dut.u_u_branch3.u_tap_hold.unnamedblk9: tap hold slot 0 changed its group fields without a load

That run simulates the top's netlist with the partitions from their RTL,
and its cells start from random values. The first failure came 7 ns after
the core's reset ended, before slot 0 had been loaded: a clock gate whose
latch starts high passes one edge, and the slot takes a value that its copy
never saw. The checks now compare a slot or entry only from its first load
after reset on, and start only at the first reset. The hand-applied mutant
14 still fired the holding check in every run of the main testbench
(``tap hold slot 2 changed its group fields without a load``), and the top's
gate-level check then passed 24 of 24 items.

8 Weaknesses and what was not checked
=====================================

- Mutant 14 still survives. No stimulus of the main testbench can show it,
  because the sequencer never starts symbols closer than 144 cycles. A
  testbench of the partition alone, driving symbols closer than that with
  winners from the model, would show it, but it would run the partition
  outside the schedule of section 3.1. No such testbench was written.
- The new checks bind only in RTL simulation. They are not in the mutant
  check's netlist, in gate-level simulation or in the layout.
- The slot rule is stricter than the function for the sample, step and page
  within a symbol, where every group carries the same values. The
  one-cycle-late winners at 8 lanes fired it while the testbench passed.
- The check counts eight fetches from ``fetch_first`` itself. A change of
  the LMS update's fetch sequence must be followed in the check.
- The owed flags are cleared by reset only, not by a seed load's restart.
  A restart comes only after the schedule has drained, and a restart
  within a group was not simulated.
- No run drove ``scan_en`` high with the checks. The copies follow
  ``scan_en`` as the gates' test enable does.
- The line and branch coverage now include the checks' own logic, so the
  rise from 345 to 376 lines and 83 to 100 branches is no added testing of
  the design.
- The margins were printed for ``u_branch0`` only. The four partitions take
  the same issues and winners, and the checks ran in all four.
- The 8-lane figures come from a package change in a copy, with no
  synthesis or layout at 8 lanes. Lane counts 5 to 7 were derived only.
- The measurement used the testbench and case files of the last commit. The
  later sign-off runs read the working tree, in which the testbench and
  case files were changing.
