.. ===========================================================================
.. 2026-12-24_lanes8_function.rst
.. Function of the eight-lane grade: margins, mutants, four states
.. ===========================================================================

============================================
Run record: function of the eight-lane grade
============================================

1 Runs
======

The eight-lane grade (LANES = 8, 80 cycles per symbol) was checked in
simulation: the schedule margins by a monitor in the main testbench at both
grades, coverage and mutants by the sign-off command at both levels, and
the four-state checks on the RTL and on the synthesized netlists. The
commands were::

    signoff run signoff/mlse_top_lanes8.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/lanes8_top_function
    signoff run signoff/mlse_branch_lanes8.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/lanes8_branch_function
    make lanes8-margins
    make margins
    make lanes8-margins-faults
    make margins-faults
    make margins-cases
    make GRADE=lanes8 xcheck-rtl
    make GRADE=lanes8 xcheck-netlist
    signoff run signoff/mlse_top_lanes8.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_top_lanes8
    signoff run signoff/mlse_branch_lanes8.toml --only design,bench,mutants -j 4 --out build/signoff/ci_branch_lanes8

The last two are the new steps of the landing checks (section 8). The RTL
and the locked testbench files were those of commit 5b1f85d throughout. The
margin and fault runs were repeated on commit 5365cf1, which holds the
monitor in its final form, with the same results.

2 Schedule monitor
==================

The tap hold margin record measured its margins with monitoring in copies
of the RTL and testbench outside the repository. The monitor
``tb/mlse_schedule_monitor.sv`` now does this from the repository. It is
bound into the main testbench by ``tb/mlse_schedule_bind.sv``, reads the
four partitions and the traceback by hierarchical names, and prints its
figures when the run ends. ``make margins`` runs the 12 runs of the main
testbench with it at the grade's lane count, and
``scripts/schedule_margins.py`` takes the least of each figure over the 12
logs and the four partitions and fails where one is below the minimum given
on its command line, where a figure was not measured, where a run did not
pass or where the simulator reported an error. The minima are the figures
of the specification for the grade.

An event is counted in the cycle whose closing edge takes it, as in the tap
hold margin record. The following table defines the figures.

==================== ========================================================================
Figure               Margin, in cycles
==================== ========================================================================
tap_write_read       A tap read of an entry {page, state} minus the successor write of that
                     entry since its last read, at the macro pins (specification, section 3.3).
                     Reads of seeded entries are not counted.
hold_fields          The group load of a tap hold slot minus the last fetch of the group that
                     it held (specification, section 3.4). A load ahead of that fetch counts negative.
hold_taps            The first tap entry load of the slot's new group, against the same fetch.
hold_symbols         hold_fields, where the two groups belong to different symbols.
hold_next_symbol     The first group load of a symbol minus the last fetch of group 7 of the
                     symbol before it.
traceback            The cycles from the start of a traceback at depth 64 to its decision,
                     where the next symbol started one period after the traceback's own, so
                     that its writes fall within the traceback (specification, section 4.3). The checker
                     judges the period minus this figure.
==================== ========================================================================

The checker also fails a run in which a partition read a tap entry with no
write since its last read. ``make margins-cases`` runs it on three cases
under ``tests/cases``: ``margins_clean`` is the 8-lane ``frames`` log and
must pass, ``margins_late_write`` is the same log with partition 2's least
tap margin changed from 9 to 8, and ``margins_fault`` is the log of the
workload with the holding fault of section 5 (the simulator's assertion
lines taken out, the testbench's kept). Both of the latter fail as they
must::

    == tests/cases/margins_fault
       FAIL tests/cases/margins_fault/workload.log: ERROR 22976.750 ns: case workload decision 1: got 4c6 (symbol 6, reliability 152, mark 0), want 516 (symbol 6, reliability 162, mark 0)
       FAIL tests/cases/margins_fault/workload.log: no BENCH PASS
       FAIL tests/cases/margins_fault/workload.log: partition 0 read 8 tap entries with no write since their last read
       FAIL tap_write_read: least 6 below the minimum 9
       FAIL traceback_slack: not measured in any run
       failed as it must
    == tests/cases/margins_late_write
       FAIL tap_write_read: least 8 below the minimum 9
       failed as it must

3 Margins
=========

Every one of the 24 runs passed the testbench, and no schedule assertion of
the RTL fired. The following table gives the least margin over the 12 runs
and the four partitions against the specification, and the number of
margins measured in each partition at 8 lanes (of tracebacks for the last
row). The ``registers`` run issues no symbol. The four partitions gave the
same least in every figure.

==================== ============= ============ ============= ============ ==========
Figure               Spec., 4      Measured, 4  Spec., 8      Measured, 8  Count, 8
==================== ============= ============ ============= ============ ==========
tap_write_read       16 (was 17)   16           9             9            226,174
hold_fields          16            16           0             0            28,702
hold_taps            17            17           1             1            28,702
hold_symbols         32            32           16            16           10,611
hold_next_symbol     0             0            0             0            3,538
traceback, depth 64  70 of 144     70 of 144    75 of 80      75 of 80     17
==================== ============= ============ ============= ============ ==========

The tap hold figures at both grades are those of the tap hold margin record
and of the specification, section 3.4. The counts of that record (23,592 group loads at 4
lanes) are not comparable with these, because the monitor counts a slot's
groups only from the last seed word on, and the testbench's runs have
changed since.

The tap memories' margin at 4 lanes is one cycle short of the
specification, and ``make margins`` fails on it::

    tap_write_read     least   16   minimum   17   measured 904324
    FAIL tap_write_read: least 16 below the minimum 17

The least margin comes at g = 0, b = 7 as the specification, section 3.3, expects. Partition 0
wrote entry 7 at cycle 649 and read it at cycle 665 of the ``workload`` run,
which is cycle 142 of the writing symbol and cycle 14 of the next. At 4
lanes a group's last issue is the slice 1 issue of predecessor 7, one cycle
after its last read, and the recursion latency of 15 cycles runs from that
issue. The write of successor (c, a) therefore comes at cycle
16a + 30 + c, and the read of (g, b) at cycle 144 + 16g + 2b, which leaves
114 + 15g - 14b = 16 cycles. The specification's 17 counts the latency from
the last read. The order of reads and writes holds with 16 cycles, and the
RTL's check of it did not fire. The specification's section 3.3 and its
section 9 were then corrected to 16 cycles, with this derivation, and the
minimum in ``tools/margins.mk`` with them. ``make margins`` at 4 lanes was
run again and passed::

    schedule margins, 12 runs at 4 lanes: PASS

4 Traceback at depth 64
=======================

No separate testbench was needed. The ``stress`` case of the ``frames`` run
sets depth 64, keeps the sink ready and the sample buffer filled, so its
symbols start back to back. It gave 18 tracebacks at depth 64, of which 17
had the next symbol start one period later (the last has no next symbol).
The monitor printed::

    SCHEDULE figure=traceback depth=64 tracebacks=234 deep=18 back_to_back=17 cycles=75 writes=8

Every such traceback took 75 cycles with 8 survivor writes in between, 5
cycles within the period of 80, as the specification, section 4.3, gives. At 4 lanes the same
run gave 70 cycles with 3 writes, against 144.

5 Schedule assertions
=====================

The RTL's checks of the order of reads and writes (``mlse_tap_store.sv``)
and of the tap hold's slot rule and holding (``mlse_tap_hold.sv``) are
compiled into every margin run, whose command line does not leave
assertions out, and none fired in the 12 runs at 8 lanes. To show that they
are compiled in and stop the run, ``+schedule_fault=NAME`` makes the
monitor force one register of partition 0 after the fourth symbol, and
``make margins-faults`` requires exit 1 and the assertion's message. The
4-lane runs ended with exit 1 and the same messages, and the following
table gives the 8-lane results.

============ =========================================== ==== ===========================================
Fault        Forced                                      Exit First message
============ =========================================== ==== ===========================================
write_read   tap store ``unread`` cleared for one cycle  1    tap entry 66 read before its write
slot_rule    tap hold ``owed`` set for one period        1    tap hold slot 0 loaded before the last
                                                              fetch of its group
holding      tap hold slot 0's fields inverted for one   1    tap hold slot 0 changed its group fields
             cycle                                            without a load
============ =========================================== ==== ===========================================

The first two leave the function alone and the testbench passed. The third
changes the write page and step of a group, and the testbench counted 112
errors in the decisions.

6 Coverage and mutants
======================

Both levels passed coverage and the mutant bar. The figures as printed by
the sign-off command were:

=================== ======================================================================
Level, item         Printed
=================== ======================================================================
top, lines          100 % (at least 90), 941 of 941 covered
top, branches       100 % (at least 90), 322 of 322 covered
top, all            86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
top, control        95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 3 set aside)
partition, lines    100 % (at least 90), 386 of 386 covered
partition, branches 100 % (at least 90), 104 of 104 covered
partition, all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 2 set aside)
partition, control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 2 set aside)
=================== ======================================================================

Two of the top's 26 (mutants 15 and 19) hung the ``reset_core`` run and
count as caught. The sign-off command set aside top 95, 99 and 109 and
partition 3, 23, 91 and 111 by its rule and drew others in their place.
The runs of the landing checks (section 8) drew the same mutants and gave
the same verdicts.

The following table gives every survivor, with the number that the mutant
check gave it and the verdict. The top's five are the survivors of the
4-lane mutants record (top 2, 9, 20, 23 and 96). Partition 12 is that
record's partition 14, and 106 and 109 its 107 and 111. No directed run was
added, because none of them changes an output within the schedule.

===== ====== ======= ============================ ==================== ===================================================
Level Number Draw    Change                       Verdict              Reason at 8 lanes
===== ====== ======= ============================ ==================== ===================================================
top   2      all     ``fabric_running`` stuck at  equivalent, argued   As at 4 lanes. The copy keeps its old set through
                     1 in the enable of           (as 4 lanes)         a fabric reset, and no reader takes the set before
                     ``u_copy_gate``                                   the first transfer after it: a symbol start waits
                                                                       for ``started``, which the same reset clears, and
                                                                       an interrupted seed load is rewritten by the next
                                                                       start. Nothing here depends on the lane count.
top   9      all     test enable inverted at      equivalent, argued   ``win_group`` and ``win_select`` load every cycle.
                     ``u_acs.u_win_gate``         (as 4 lanes)         At 8 lanes ``acc_last`` comes every 8 cycles, and
                                                                       every reader (LMS fetch, survivor write and
                                                                       bookkeeping) still takes them only in the cycle
                                                                       that ``win_valid`` marks. The byte mask reaches the
                                                                       survivor macro during reads, which ignore it.
top   20     all     ``u_branch3``                equivalent, argued   Entry 18 (slot 2, predecessor 2) is loaded at
                     ``g_entry[18].stored``       (as 4 lanes)         cycle 2 of its group's read of predecessor 2, and
                     never reset                                       fetched no earlier than cycle 11 of the group's
                                                                       last issue. After a reset or seed load the slot
                                                                       pointers restart and the slot is loaded before it
                                                                       is fetched.
top   23     all     ``u_acs.second_valid`` never equivalent, argued   The first scan step of every symbol (group 0,
                     reset                        (as 4 lanes)         c = 0) clears it before any read. At 8 lanes the
                                                                       scans of consecutive groups abut, and after any
                                                                       reset the first scan is again that of group 0.
top   97     control ``write_entry[5:0] == 63``   equivalent, argued   The write enable stays on for one cycle after the
                     stuck at 0 in ``u_branch3``  (as 4 lanes' 96)     last seed write and writes the same word to the
                     ``write_enable``                                  same entry again. The next seed word comes 66
                                                                       cycles after the last, and the first symbol only
                                                                       after the seed load.
part. 12     all     test enable inverted at      surviving,           Slot 2 loads its sample, step and page at every
                     ``u_tap_hold``               equivalent at the    edge. All issues of a symbol carry the same
                     ``g_group[2].u_gate``        specified spacing    fields, so this can differ only if the next
                                                                       symbol's fields reach the slot before the last
                                                                       fetch of the previous symbol's group 7. They
                                                                       reach it at the edge of that fetch at the
                                                                       earliest, because hold_next_symbol was 0 in all
                                                                       3,538 symbol pairs per partition (section 3). The
                                                                       RTL's holding check fires on it, but the mutant
                                                                       check's netlist has no assertions, and the
                                                                       sequencer never starts symbols closer than 80
                                                                       cycles.
part. 106    control ``u_lms.l2_valid`` never     equivalent, argued   After a short reset pulse it writes zeros to page
                     reset                        (as 4 lanes' 107)    0, state 0 of the tap memories. Every start loads
                                                                       the seeds, which rewrite all of page 0 before the
                                                                       first symbol.
part. 109    control ``seed_valid_q`` never reset equivalent, argued   After a short pulse it starts a seed of tap 0
                                                  (as 4 lanes' 111)    with zero data and a restart. The next start seeds
                                                                       page 0 again and restarts the slot pointers.
===== ====== ======= ============================ ==================== ===================================================

7 Four-state checks
===================

Both four-state checks of the grade passed. The netlists were those of the
grade's synthesis in ``build/lanes8/mlse_top/synth`` and
``build/lanes8/mlse_branch/synth``, written with ``MLSE_LANES=8``::

    xcheck: PASS build/lanes8/xcheck/rtl.log: clk_cycles=3213 hclk_cycles=2346 reads=732 decisions=24 expected=24 unknown=0
    xcheck: PASS build/lanes8/xcheck/netlist.log: clk_cycles=3213 hclk_cycles=2346 reads=732 decisions=24 expected=24 unknown=0

8 Landing checks
================

``.ci/test.sh`` gained the grade's lock, design, testbench and mutant checks
at both levels, the 8-lane margins, the assertion faults and the checker's
cases. The new steps were run once with the commands of the script and all
passed. The following table gives their times, measured on a machine that
was also running layouts.

========================================================== ========
Step                                                       Time, s
========================================================== ========
eight-lane top lock, design, bench, mutants (-j 4)         532
eight-lane partition design, bench, mutants (-j 4)         120
eight-lane schedule margins                                11
eight-lane schedule assertions                             4
schedule margin checker cases                              0
========================================================== ========

The steps add about 11 minutes to the checks' 9, or 20 in all. Without the
mutants they would add about 1.5 minutes. The full script was not run.

9 Weaknesses and what was not checked
=====================================

- ``make margins`` at 4 lanes first failed on the tap memories' margin, 16
  against the specification's 17 (section 3). The specification had counted
  the latency from the last read instead of the last issue, and was
  corrected. The target passes since, and it is not among the landing
  checks.
- The monitor reads the RTL by hierarchical names. A renamed signal breaks
  the build of the margin runs, and a changed meaning of one (the fetch
  sequence, the seed writes) must be followed in the monitor.
- The margins were measured on the RTL only, at the testbench's settings.
  The path metric banks' order of reads and writes was not measured, only
  asserted by the RTL.
- The faults of section 5 force registers of partition 0 only, once per
  run, and show that the assertions are compiled in, not that they catch
  every violation.
- The equivalences of section 6 are arguments from the RTL. No proof was
  run. Partition 12 rests on the measured boundary margin of 0 cycles.
- The mutant check simulates the partitions' mutants without assertions,
  so the RTL's schedule checks kill none of them there.
- The four-state netlist check used synthesized netlists, not the routed
  netlists of the grade's layout, which was still running.
- The CI time of 20 minutes is the measured time of the new steps added to
  the stated time of the existing ones.
