.. ===========================================================================
.. 2026-12-27_decision_port_reset.rst
.. The decision port through a core reset: a lost reset and its test
.. ===========================================================================

=======================================================
Run record: decision port through a core reset
=======================================================

A one-line fault in the decision queue's output register, the reset of
``dec_valid`` removed, passed every test that CI ran on 3b40b73. This
record gives why, the test that now shows it at the ports of the top
(d29fa72), the runs on the fault and on the RTL, CI's time and a clean
build of 25fbce6. No RTL, constraint or layout changed.

1 Fault
=======

In rtl/common/mlse_decision_queue.sv, the output register's process
clears ``dec_valid`` and ``dec_data`` while ``rst_n`` (the core's
synchronized reset) is low. The fault leaves out ``dec_valid <= 1'b0``, so
``dec_valid`` keeps the value that it had when the reset fell:

* a decision waiting at the port with ``dec_ready`` low stays offered
  through the reset and after the release, with ``dec_data`` cleared to
  000, until the fabric takes it;
* a decision offered with ``dec_ready`` high is taken again at every
  ``clk`` edge of the reset (the register's clock gate stays open while
  ``dec_ready`` is high), and once more at the first edge after the
  release.

Either way a decision of 000 leaves the port that no run produced, against
the specification's rule that the decision port holds ``dec_valid`` low
while the core is in reset (section 5.3). The fault is seen at the ports of
``mlse_top``.

No run of the locked bench, the review bench or the register set bench
judged the port through a reset that fell while a decision stood at it,
since the fault passed every run. The register set bench's one reset
(``reset_writes``) falls before any run, with the queue empty; which runs
of the other two benches apply ``rst_n`` with ``dec_valid`` at 1 was not
traced. A copy of 3b40b73 with the fault passed the
locked bench (sign-off ``bench``, four lanes, 17 of 17 items) and sign-off
``coverage`` at both grades (3 of 3 items), which runs every run of the
three benches and fails on any run that does not pass.

2 Test
======

The register set bench tb/mlse_regset_tb.sv has a fourth run,
``port_reset``, on the case regset_port_reset that
tests/gen_regset_cases.py generates with the reference model (38 sample
words, 30 decisions, STEP 5, DEPTH 8, RELSHIFT 7). The four top
configurations run it as a further plusarg of that bench, so sign-off's
coverage and mutant checks run it at both grades, in CI and in
``make signoff``. It applies ``rst_n`` twice:

1. ``dec_ready`` low, CTRL = 0x3 and the 38 words, then DEPTH + 16 symbol
   periods, by which the queue and the output register are full. The
   model's first decision must wait at the port. ``rst_n`` falls 1 ns after
   a ``clk`` edge and is held for 10 ``hclk`` cycles (100 ns, over the 70 ns
   of section 5.3), released a quarter ``fe_clk`` period after an
   ``fe_clk`` edge. ``dec_ready`` stays low until four symbol periods after
   BUSY reads 0.
2. After a stop and a new start with ``dec_ready`` high, ``rst_n`` falls
   1 ns after the first ``clk`` edge at which a decision stands at the port
   once three have been taken, which must equal the model's first three.

Each time ``dec_valid`` must read 0 1 ns after ``rst_n`` falls and at every
``clk`` edge until the next start's write (CTRL = 0x3) has ended, and the
run after the release must give the model's 30 decisions with none ahead of
them. The bench judges the ports alone.

3 Results
=========

The runs are sign-off ``coverage`` at 7 jobs on a copy of the tree with the
fault and on d29fa72's tree, at both grades. The four-lane results are
given; the eight-lane ones are the same, with other times and counts.

=========================== ========================================== ======================
Run                         With the fault                             RTL
=========================== ========================================== ======================
``port_reset``, four lanes  BENCH FAIL, 6 errors: ``dec_valid`` 1 1 ns BENCH PASS, the 30
                            after the fall; 1 at 597 and 18 ``clk``    decisions after each
                            edges from the fall to the start; decision reset
                            0 is 000 against 9b7, after each reset
``port_reset``, eight lanes BENCH FAIL, 6 errors of the same kinds     BENCH PASS
                            (340 and 19 edges)
other runs of the benches   pass (3b40b73's benches)                   pass
coverage                    ERROR: run ``port_reset`` does not pass    PASS, lines 100%,
                                                                       branches 100%
=========================== ========================================== ======================

The tops' mutant runs on d29fa72 (sign-off ``mutants``, 7 jobs each, side
by side, 482 s and 440 s) keep release 1.8's counts: 26 of 30 and 18 of 20
at four lanes, 26 of 30 and 19 of 20 at eight lanes, with the same
survivors, among them two lost resets elsewhere (``u_tap_hold`` entry 18's
``stored`` and ``u_acs.second_valid``), which stay argued and not proved as
in release 1.8's record. The existing cases came out of the generator
unchanged.

4 Not run
=========

The fault was not run through sign-off's gate-level simulation or at
``test_mode`` 1, where section 5.3 says that the port holds ``dec_valid``
low from the assertion; the new run ties ``test_mode`` and ``scan_en`` to 0
as the rest of the bench does. The locked bench alone was run on the fault
at four lanes only; coverage ran it at both.

5 CI
====

``env HOME= bash .ci/run`` in a fresh clone of d29fa72 passed 16 of 16
steps in 1,407 s (23 min 27 s) on a machine of 15 cores; the four-lane
top and partition steps took 486 s side by side, the eight-lane ones
464 s. That is over the 20 minutes asked and stays a miss (``ci-time`` in
signoff/pending); 3b40b73 took 1,474 s on the machine of its record.

6 Clean build
=============

Commit 25fbce6 (this record's first version) was cloned into an empty
folder under /var/cache, with its build folder a link to an empty folder
there, and ``make signoff`` ran in it on a machine of 15 cores. It exited
0 after 95 min 48 s and printed ``signoff: grade lanes4 passed`` and
``signoff: grade lanes8 passed``.

====================== ============== ==================================================
Level                  Verdict        Figures
====================== ============== ==================================================
``mlse_branch``        SIGNOFF PASS   30 checks passed; mutants 29 of 30 and 16 of 20
``mlse_top``           SIGNOFF PASS   31 checks passed; setup +0.616 ns, hold +0.056
                                      ns; mutants 26 of 30 and 18 of 20; lines and
                                      branches 100%
``mlse_branch_lanes8`` SIGNOFF PASS   30 checks passed; mutants 29 of 30 and 18 of 20
``mlse_top_lanes8``    SIGNOFF PASS   31 checks passed; setup +0.634 ns, hold +0.069
                                      ns; mutants 26 of 30 and 19 of 20; lines and
                                      branches 100%
====================== ============== ==================================================

In that clone sign-off's ``lock`` had nothing to compare (not
applicable, so one check fewer than in release 1.8's record);
``signoff run --only lock`` in the working checkout at 25fbce6 passed at
all four levels, 3 of 3 items each. Every own check of both grades passed.
``port_reset`` gave BENCH PASS in both tops' coverage and mutant runs.
The GDS and routed netlists of all four levels are byte for byte those of
release 1.8 (GDS af8f0cc9..., b4b0967c..., 571f5dcd..., 22a8b1eb...;
netlists f7b342d1..., 9e60a5d4..., da08d052..., 830036d1...). No release
run or hand-off was made for this commit, since its design is release
1.8's.
