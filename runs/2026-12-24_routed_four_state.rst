.. ===========================================================================
.. 2026-12-24_routed_four_state.rst
.. Four-state check on the routed netlists of both grades
.. ===========================================================================

================================================
Run record: four-state check on routed netlists
================================================

1 Check
=======

The four-state check holds every reset of ``mlse_top``, releases them, sets
up and runs the ``min_a`` case, resets again in traffic and reads every
register after each release. Outputs are judged from one third of the way
through the first reset. ``dec_valid``, ``ahb_readyout`` and ``ahb_resp`` must never be
unknown, nor ``dec_data`` while ``dec_valid`` is asserted, nor any read
word. The log check fails the run on an unknown, on a simulator error, on a
missing end and on a run shorter than 2,000 cycles of ``clk`` and ``hclk``,
50 reads or the case's 24 decisions.

Until now ``make xcheck-netlist`` ran the synthesized netlists. It now runs
the routed netlists of both levels of the grade (``final/final.v`` of
``mlse_top`` and of ``mlse_branch``), and it is the netlist check that
``make signoff`` runs through its own checks. The synthesized netlists keep
a target of their own, ``make xcheck-synth``. ``make xcheck`` runs the
fixture, the RTL and both netlist checks.

2 Routed netlists
=================

The routed netlists were those in ``build/`` and ``build/lanes8/`` as they
stood while HEAD was at commit 458cbd9 (written between 22:13 and 22:15).
The top's netlist places ``mlse_branch`` four times by name, and the
partition's own routed netlist supplies that module. The ports of all four instances match the
partition's 20 ports at both grades. The following table gives the cells
of each netlist. The top's total includes the four partitions and six
memories as single instances.

========== ======= ========= ========== ===== ======= ====== ======== ===============
Level      Grade   Instances Scan flops Ties  Antenna Clock  Clock    Fill (DEF only)
                                                      gates  buffers
========== ======= ========= ========== ===== ======= ====== ======== ===============
partition  4 lanes 22,448    3,678      769   107     35     660      47,143
top        4 lanes 21,396    5,319      1,202 39      55     1,071    28,764
partition  8 lanes 25,437    3,858      769   107     35     674      50,747
top        8 lanes 24,244    5,702      1,206 35      54     1,120    32,261
========== ======= ========= ========== ===== ======= ====== ======== ===============

Every flip-flop of the routed netlists is a scan flop (``sg13g2_sdfrbpq``).
The testbench holds ``scan_en``, ``test_mode`` and every ``scan_in`` at 0,
so the flops take their functional input and the reset synchronizers are
not bypassed. Fill cells are placed in the DEF but are not written to the
netlists, and the layouts contain no decap or tap cells. Every other cell,
the antenna diode and the tie cells included, has a model in the kit's
Verilog, so no stub file was needed. The cells run without delays, as in
the synthesized run.

3 Change
========

The following changes were made to the make include of the four-state
checks:

- ``xcheck-netlist`` reads the routed netlists and writes ``routed.log``.
- ``xcheck-synth`` reads the synthesized netlists and writes ``synth.log``.
- Both fail before the simulator starts when a netlist is missing.
- The simulator runs on 3 threads (4 before).

The testbench and the log check were not changed.

4 Results
=========

Every run was made one at a time with the log folder outside ``build/``.
The commands were::

    make xcheck-rtl     XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes4
    make xcheck-synth   XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes4
    make xcheck-netlist XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes4
    make GRADE=lanes8 xcheck-rtl     XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes8
    make GRADE=lanes8 xcheck-synth   XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes8
    make GRADE=lanes8 xcheck-netlist XCHECK_DIR=/var/cache/mlse/h_xcheck/lanes8
    make xcheck-fixture

Before the change, ``make xcheck-netlist`` was run the same way on the
synthesized netlists of both grades and passed with the counts of the
``synth`` rows below. The following table gives the results after it. The
time is the wall time of the make call, compilation included, on a machine
that was also running layouts.

======= ======= ======= ============ ============ ====== ========= ======= ====== ======
Grade   Source  Time, s clk cycles   hclk cycles  Reads  Decisions Unknown Status Result
======= ======= ======= ============ ============ ====== ========= ======= ====== ======
4 lanes RTL     0.93    5,260        3,840        1,230  24 of 24  0       0      PASS
4 lanes synth   2.45    5,260        3,840        1,230  24 of 24  0       0      PASS
4 lanes routed  2.38    5,260        3,840        1,230  24 of 24  0       0      PASS
8 lanes RTL     0.61    3,213        2,346        732    24 of 24  0       0      PASS
8 lanes synth   1.46    3,213        2,346        732    24 of 24  0       0      PASS
8 lanes routed  1.73    3,213        2,346        732    24 of 24  0       0      PASS
======= ======= ======= ============ ============ ====== ========= ======= ====== ======

The eight-lane run is shorter because a symbol takes 80 cycles instead of
144. The routed runs printed::

    xcheck: PASS /var/cache/mlse/h_xcheck/lanes4/routed.log: clk_cycles=5260 hclk_cycles=3840 reads=1230 decisions=24 expected=24 unknown=0
    xcheck: PASS /var/cache/mlse/h_xcheck/lanes8/routed.log: clk_cycles=3213 hclk_cycles=2346 reads=732 decisions=24 expected=24 unknown=0

and the synthesized runs beside them::

    xcheck: PASS /var/cache/mlse/h_xcheck/lanes4/synth.log: clk_cycles=5260 hclk_cycles=3840 reads=1230 decisions=24 expected=24 unknown=0
    xcheck: PASS /var/cache/mlse/h_xcheck/lanes8/synth.log: clk_cycles=3213 hclk_cycles=2346 reads=732 decisions=24 expected=24 unknown=0

No routed run showed an unknown control output.

5 Failing demonstrations
========================

``make xcheck-fixture`` still rejects ``tests/cases/xcheck_unknown.log``,
whose run has four unknown outputs. The log check printed the following and
exited with 1, which the target requires::

    xcheck: FAIL tests/cases/xcheck_unknown.log: unknown output: 76.650 dec_valid 0000000X
    xcheck: FAIL tests/cases/xcheck_unknown.log: unknown output: 77.100 ahb_readyout 0000000X

The routed check itself was made to fail in four ways on the four-lane
grade. The first three ran the simulator command of ``xcheck-netlist`` with
a copy of the testbench or of the netlist list outside the repository, and
the last gave ``make xcheck-netlist`` a wrong partition path in
``XCHECK_ROUTED``. The following table gives the results.

====================================== ============= ===================================================
Change                                 Status        Log check
====================================== ============= ===================================================
``scan_en`` driven with X              0             FAIL, ``dec_valid`` unknown from 237.250 ns
``test_mode`` driven with X            0             FAIL, ``dec_valid`` unknown from 3566.050 ns
partition netlist left out             1             FAIL, four simulator errors and no end of run
partition netlist path wrong           2 (make)      ``xcheck: no netlist build/nothing/final/final.v``
====================================== ============= ===================================================

6 Not checked
=============

The check judges unknowns and counts decisions, but does not compare the
decision values. A copy of the testbench that printed every decision was
run on the RTL and the routed netlists of both grades, and all four gave
the same 24 values, but this is not part of the check. The cells run
without delays, so a race that only the routed delays would show is not
covered here. The netlists with power pins (``final.pg.v``), other seeds
and other cases were not run. No sign-off run was made.
