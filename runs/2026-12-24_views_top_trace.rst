.. ===========================================================================
.. 2026-12-24_views_top_trace.rst
.. The fe_clk row of the top through the views
.. ===========================================================================

==========================================================
Run record: fe_clk row of the top through the views
==========================================================

1 Cause
=======

``make views-top`` times the routed top at the slow and fast corners twice,
once with the four partitions as their Liberty views and once flat, and
judges the paths between registers across the partitions. It also prints
the worst slack of each clock, which is not judged. In release 1.1 the
fe_clk setup row differed by -0.074 ns at the slow corner, and the cause
was left open (Run record: release 1.1, section 7). fe_clk reaches no
register inside the partitions.

The worst fe_clk setup path of each session was reported point by point
(``report_checks -fields {slew cap input_pins} -digits 4``) on the
four-lane layouts at the slow corner. Both sessions give the same path,
from the port ``rst_n`` to ``u_sample_buffer.u_core_reset_sync.stage[0]``
under the 7.30 ns maximum delay from ``rst_n``. Every cell and net delay,
slew and load along it is equal. Only the start differs::

    views   0.0000    2.5079 ^ input external delay    3.1932   slack (MET)
    flat    0.0000    2.4337 ^ input external delay    3.2674   slack (MET)

``rst_n`` is budgeted on clk, and each of the 213 port delays on clk counts
from the register nearest the mean clock arrival of clk's registers. Through
the views the timer sees the top's own 4,744 registers of clk, with a mean
of 2.2576 ns, and takes ``u_combiner.bm[57]``. Flat it sees the partitions'
14,736 registers as well, whose clock arrives earlier. The mean falls to
2.1870 ns and the reference becomes
``u_branch0/u_tap_hold.g_entry[10].stored[38]``, so every clk budget
starts 0.074 ns earlier flat. The budgets on fe_clk (175 delays) and hclk
(170) kept the same register in both sessions.

Everything else was found equal. Both sessions read the functional
constraints of the top, and write_sdc of each gave the same 898 lines once
the reference pins were masked, including a ``sg13g2_buf_4`` driver on
every input and propagated clocks on all three clocks. Both read the same
derates from that file, every derated delay of the path was equal, and
path pessimism removal was on in both. Each session reported 0 drivers on
timed paths without parasitics and 0 in part (134 unannotated drivers
through the views and 498 flat, none on a timed path).

The script was therefore at fault, because the two models read one file
but applied different budgets. The same shift set the fast rows of clk
(from ``dec_ready``) and fe_clk (from ``rst_n``), and in eight lanes also
the hold rows of clk (at the slow corner from ``dec_ready`` to
``u_decision_queue.read_ptr[3]``). The shift had been named for release 1.0
(Run record: timing views from each corner's extraction, section 5), and
the judged paths were kept between registers for it, but the whole-clock
rows still took the shifted port paths.

2 Change
========

In the flat session ``flow/views_top.tcl`` now keeps the partitions' pins
out of ``all_registers`` while the constraints are read, so the budgets
count from the top's own registers as they do through the views. Each
session writes its constraints as applied beside its report and records
their digest and the register that each clock's budgets count from::

    budget level=mlse_top model=top corner=slow clock=clk reference=u_combiner.bm[57]$_DFF_PP0_/CLK delays=213
    budget level=mlse_top model=flat corner=slow clock=clk reference=u_combiner.bm[57]$_DFF_PP0_/CLK delays=213

``scripts/views_compare.py top`` fails a pair whose digests or references
differ, and a report without its constraints line. Three checker cases
were added (``views_top_clean``, ``views_top_budget`` and
``views_top_unconstrained``), which ``make report-cases`` runs through
``tools/views.mk``. The budget case holds the reference and digest of the
flat session before the change.

3 Results
=========

``make views-top`` was run for both grades on the layouts of the build at
458cbd9, before and after the change, with ``THREADS=2`` and
``VIEWS_CHECKS`` set to a folder outside ``build/``. The eight-lane run
before the change executed the commands of ``make -n`` with the scripts of
458cbd9. The following table gives the whole-clock rows that differed in
any run. The views column was the same before and after. Every other
whole-clock row was +0.000 ns in all four runs.

====== ====== ===== ====== =========== =========== ========== =========== ==========
Grade  Corner Check Clock  Flat before Flat after  Views, ns  Difference  Difference
                           ns          ns                     before, ns  after, ns
====== ====== ===== ====== =========== =========== ========== =========== ==========
lanes4 slow   setup clk    0.323       0.323       0.986      +0.663      +0.663
lanes4 slow   setup fe_clk 3.267       3.193       3.193      -0.074      +0.000
lanes4 slow   hold  clk    0.382       0.382       0.396      +0.014      +0.014
lanes4 fast   setup clk    1.823       1.790       1.790      -0.033      +0.000
lanes4 fast   setup fe_clk 5.676       5.643       5.643      -0.033      +0.000
lanes4 fast   hold  clk    0.122       0.122       0.128      +0.006      +0.006
lanes8 slow   setup clk    0.119       0.119       0.715      +0.596      +0.596
lanes8 slow   setup fe_clk 2.360       2.153       2.153      -0.207      +0.000
lanes8 slow   hold  clk    0.296       0.389       0.389      +0.093      +0.000
lanes8 fast   setup clk    1.806       1.749       1.749      -0.057      +0.000
lanes8 fast   setup fe_clk 5.316       5.259       5.259      -0.057      +0.000
lanes8 fast   hold  clk    0.097       0.118       0.118      +0.021      +0.000
====== ====== ===== ====== =========== =========== ========== =========== ==========

In eight lanes the ``rst_n`` path started at 2.7449 ns through the views and
at 2.5381 ns flat before the change. The 32 paths across the partitions did
not move in either grade and stayed within 0.003 ns (four lanes) and
0.001 ns (eight lanes). Both grades passed after the change::

    views against flat: passed, 32 paths across the partitions, tolerance 0.010 ns, 0 faults

The rows that still differ are set flat by paths inside a partition, which
the views do not hold. At the slow corner in four lanes the worst flat
setup path runs from ``u_branch1/win_valid_q`` to
``u_branch1/u_lms.l1_scaled[45]`` (+0.3226 ns), and the worst flat path
with an end outside the partitions, from ``dec_ready`` to
``u_decision_queue.u_out_gate.u_cell/GATE``, has +0.9859 ns as through the
views. The four-lane hold rows come from scan paths within
``u_branch3/u_tap_hold`` (+0.3825 ns slow, +0.1225 ns fast) against
+0.3956 and +0.1275 ns outside. In eight lanes the worst flat setup path
runs to ``u_branch2/u_lms.l1_scaled[44]`` (+0.1194 ns) against +0.7151 ns
outside.

``make report-cases`` passed with the new cases::

    == tests/cases/views_top_budget
       FAIL slow budgets of clk count from u_combiner.bm[57]$_DFF_PP0_/CLK through the views and from u_branch0/u_tap_hold.g_entry[10].stored[38]$_DFF_PN0_/CLK flat
       FAIL slow constraints as applied differ, 62150e96 of 898 lines through the views against 73934fad of 898 lines flat
       failed as it must
    == tests/cases/views_top_clean
       passed as it must
    == tests/cases/views_top_unconstrained
       FAIL tests/cases/views_top_unconstrained/slow.top.rpt: no constraints line
       FAIL tests/cases/views_top_unconstrained/slow.flat.rpt: no constraints line
       failed as it must

4 Runs
======

The view parasitics depend on the views stamp. Each stage stamp hashes the
stage's command line, thread count included, so a ``make views-top`` with
another thread count than the build's would run every stage again. The
four SPEF files of each grade were therefore named with ``-o``::

    make views-top VIEWS_CHECKS=<folder>/lanes4 THREADS=2 \
      -o build/mlse_branch/views/mlse_branch_slow.spef -o build/mlse_branch/views/mlse_branch_fast.spef \
      -o build/mlse_top/views/mlse_top_slow.spef -o build/mlse_top/views/mlse_top_fast.spef
    make views-top GRADE=lanes8 VIEWS_CHECKS=<folder>/lanes8 THREADS=2 -o ... (build/lanes8/...)

The report targets of both rules followed ``VIEWS_CHECKS``. The path
reports of sections 1 and 3 came from sessions that sourced
``flow/views_top.tcl`` (that of 458cbd9 for the figures before the change)
and then reported, with the same environment as the rules.

5 Not checked
=============

* The change relies on the constraints' budget helper finding the
  registers through ``all_registers``, as it does in the router's Tcl. A
  timer that reaches them another way would move the flat budgets again,
  and the comparison would then fail on its budget lines.
* ``make flat-timing`` still counts the budgets from every register, the
  partitions' included, so its fe_clk figure (+3.267 ns in release 1.1)
  keeps the flat definition. It was not run again.
* The typical corner and the shift mode were not compared, as before.
* ``make views-top`` does not run in CI. The new cases run there through
  ``make report-cases``.
