.. ===========================================================================
.. 2026-12-24_mutants.rst
.. Mutant survivors after the tap rotation change
.. ===========================================================================

===================================
Run record: mutants at both levels
===================================

1 Runs
======

The tap rotation functions moved into the package and the tap hold read
selection was rewritten, so the mutant check was run afresh at both levels
before any change to the testbench. Both levels passed their bars. The top
caught 26 of 30 mutants and 18 of 20 in control logic, the partition 29 of 30
and 14 of 20. Every catch at the top came from the main testbench, and the
report gave these lines for it::

    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

One stimulus was then added to the ``reset_fe`` run, and the testbench,
coverage and mutants were run again at both levels. The testbench still has
12 runs.

2 Survivors before the change
=============================

The following table lists every survivor of the first runs, with the number
that the mutant check gave it.

===== ======= ======= ============================ ===============================================
Level Number  Draw    Place                        Change
===== ======= ======= ============================ ===============================================
top   2       all     mlse_config_cdc.sv:152       ``fabric_running`` stuck at 1 in the enable of
                                                   ``u_copy_gate``
top   9       all     mlse_clock_gate.sv:13        test enable inverted at ``u_acs.u_win_gate``
top   20      all     mlse_tap_hold.sv:158         ``u_branch3`` ``g_entry[18].stored`` never reset
top   23      all     mlse_acs.sv:325              ``u_acs.second_valid`` never reset
top   96      control mlse_tap_store.sv:50         ``write_entry[5:0] == 63`` stuck at 0 in the
                                                   logic of ``u_branch3`` ``write_enable``
top   98      control mlse_tap_store.sv:86         ``u_branch0`` ``read_enable_q`` stuck at 1
part. 14      all     mlse_clock_gate.sv:13        test enable inverted at ``u_tap_hold``
                                                   ``g_group[2].u_gate``
part. 91      control mlse_tap_store.sv:86         ``read_enable_q`` never reset
part. 92      control mlse_branch.sv:55            ``cmd_valid_q`` never reset
part. 96      control mlse_predictor.sv:92         ``u_predictor.s3_valid`` never reset
part. 106     control mlse_branch.sv:96            tap store ``read_enable`` stuck at 1
part. 107     control mlse_lms.sv:267              ``u_lms.l2_valid`` never reset
part. 111     control mlse_branch.sv:55            ``seed_valid_q`` never reset
===== ======= ======= ============================ ===============================================

3 Cause and the added test
==========================

Six of the survivors lose the reset of a pipeline flag. In ``func`` mode the
partition's reset comes from the top's reset synchronizer and stays low over
at least two ``clk`` edges, and every such flag loads a cleared flag from the
stage ahead during them. No reset of any length in ``func`` mode can show
them. In ``test_mode`` the synchronizers are bypassed, and a tester pulses the
reset with the clocks stopped, so every flip-flop must clear on the reset
alone.

The ``reset_fe`` run now restarts its last case in test mode, waits for eight
decisions and 40 more ``clk`` cycles, which falls in the middle of a symbol's
issues, and pulses ``rst_n`` low for 2 ns between two ``clk`` edges. The front
end and the fabric are held in reset for 70 ns around the pulse, so that every
crossing is cleared by a reset of its own length. The run then checks that
``dec_valid`` is low, that no decision leaves before the new start, and that
the case runs again from a fresh configuration with every decision equal to
the model's. The run grew from 194 us to 287 us of simulated time, about
0.1 s of wall time.

A partition whose issue or prediction flag survives the pulse returns squared
errors that no issue asked for. The top reads ``contrib_valid`` only in the
combiner's assertion, so these two mutants are caught by that assertion at
the partition level, where the top is simulated from its sources::

    %Error: mlse_combiner.sv:60: Assertion failed in mlse_tb.dut.u_combiner.unnamedblk1: partition 0 returned squared errors out of time

4 Verdicts
==========

The following table gives the verdict for each survivor. An equivalence was
argued from the RTL. No proof was completed (section 6).

===== ======= ==================== ==========================================================
Level Number  Verdict              Reason
===== ======= ==================== ==========================================================
top   2       equivalent, argued   While the core sees the fabric reset, the copy keeps its
                                   old set. The set is read only by a symbol start, which
                                   ``started`` blocks from the same edge (``u_fabric_sync``
                                   has the same two stages), by the depth at a seed begin,
                                   which in both designs sees the old set in that first
                                   cycle, by ``load`` with ``cfg_update``, which is held low,
                                   and by the seed words of an interrupted seed load, which
                                   the seed load of the next start overwrites before any
                                   read. The first transfer after the release loads the
                                   same set in both.
top   9       equivalent, argued   ``win_group`` and ``win_select`` load every cycle. Every
                                   reader (LMS fetch, survivor write and bookkeeping) takes
                                   them only in the cycle that ``win_valid`` marks, when both
                                   designs hold the value of the ``acc_last`` edge. The byte
                                   mask also reaches the survivor macro during traceback
                                   reads, where the macro ignores it.
top   20      equivalent, argued   An entry is fetched only for a winner of its own group,
                                   and every issue of the group loads all eight entries of
                                   its slot first. A restart at each seed load points both
                                   slot pointers to the last slot again.
top   23      equivalent, argued   The first scan step of every symbol (group 0, c = 0)
                                   clears ``second_valid`` before any read. After any reset
                                   the combiner's issue index restarts at 0, so the first
                                   scan is that of group 0.
top   96      equivalent, argued   The write enable stays on for one cycle after the last
                                   seed write, which writes the same word to the same entry
                                   again. No seed word or update reaches the tap store
                                   within 66 cycles of a seed word.
top   98      equivalent, argued   The macro's read data changes only at a read, so the pin
                                   register loads the word that it already holds. Readers
                                   take the pin registers only after a read.
part. 14      surviving, argued    Slot 2 loads the group fields of every issue. All issues
                                   of a symbol carry the same sample, step and page, so this
                                   differs only if the next symbol's first issue reaches the
                                   slot before the last fetch of the previous symbol's
                                   group 7. From the schedule of the specification this
                                   leaves about one cycle, which was not measured.
part. 91      equivalent, argued   As top 98. After a short pulse the pin register loads a
                                   stale word, which no reader takes before the next read.
part. 92      killed, ``reset_fe`` Combiner assertion after the test-mode pulse.
part. 96      killed, ``reset_fe`` Combiner assertion after the test-mode pulse.
part. 106     equivalent, argued   Reads without an issue are not used. The slice 1 reread
                                   returns the same word, because the one write of an entry
                                   per symbol comes before its slice 0 read (the
                                   specification's order of reads and writes).
part. 107     equivalent, argued   After a short pulse it writes zeros to page 0, state 0 of
                                   the three tap memories. Every core reset needs a seed
                                   load before a symbol starts, and that load rewrites all
                                   of page 0 first.
part. 111     equivalent, argued   After a short pulse it starts a seed of tap 0 with zero
                                   data and a restart. The next start seeds page 0 again and
                                   restarts the slot pointers.
===== ======= ==================== ==========================================================

5 Results
=========

The following table gives the counts before and after the change.

======================= ============ ============ ============= =============
Figure                  Top, before  Top, after   Part., before Part., after
======================= ============ ============ ============= =============
All modules, caught     26 of 30     26 of 30     29 of 30      29 of 30
Control logic, caught   18 of 20     18 of 20     14 of 20      16 of 20
Line coverage           not run      100%         not run       100%
Branch coverage         not run      100%         not run       100%
======================= ============ ============ ============= =============

Coverage was not rerun before the change. The RTL freeze record gives 100%
of lines and branches at both levels. After the change the top covered 900
of 900 lines and 301 of 301 branches, and the partition 345 of 345 and 83 of
83. The 12 runs took 5.7 s of simulation at the top. Both levels passed the testbench and coverage
checks.

6 Weaknesses and what was not checked
=====================================

The following points were found by reading the RTL and the testbench.

- Most cases run at reliability shift 7, and most of their decisions read a
  reliability of 255, so an error in one branch's metrics shows only if it
  changes a symbol. Only the ``fade`` case reads margins at shift 0.
- The partition's ``contrib_valid`` is read only by an assertion. The two
  kills of section 3 depend on that assertion, so they hold at the partition
  level but not at the top, where the mutated netlist carries no assertions.
- In test mode a core reset shorter than one ``hclk`` or ``fe_clk`` period
  clears the core but may miss the fabric end of the handshake and the write
  side of the sample buffer. The core would then take the set again without
  a request, and the read side would see a stale write pointer. The
  specification gives no minimum reset length in test mode. The new test
  avoids this by holding the other two resets around the pulse. This was
  found by reading and was not simulated.
- Partition 14 rests on a margin of about one cycle between a symbol's last
  LMS fetch and the next symbol's first issue, which was not measured.
- The equivalences of section 4 are arguments from the RTL. A property proof
  of top 96 on the tap store was set up, but its assumption that inputs change
  only at ``clk`` edges could not be written in the form that the SystemVerilog
  reader takes, and the proof did not complete.
- The added stimulus kills no mutant of the top's draw, whose six survivors
  are the same before and after. Gate-level simulation was not run.
