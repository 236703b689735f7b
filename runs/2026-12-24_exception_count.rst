.. ===========================================================================
.. 2026-12-24_exception_count.rst
.. The fifth endpoint of each functional reset exception
.. ===========================================================================

===============================================
Run record: endpoints of the reset exceptions
===============================================

1 Cause
=======

In the functional mode sign-off counted 5 endpoints under each of the four
reset exceptions of the top (the maximum delay and the hold false path from
``rst_n`` and from ``fe_rst_n``), where the exception table found 4, so the
totals were 878 and 874. A timing session of the routed top at the slow
corner with the functional constraints listed every path end from each reset
port. The four known endpoints came out, and one more for each port::

    max _08924_/A1 slack=3.860358398e-9     (rst_n,    sg13g2_mux2_2)
    max _15717_/A1 slack=6.194106445000001e-9 (fe_rst_n, sg13g2_mux2_1)

Each is the ``A1`` input of the test-mode bypass mux of the port's own reset
synchronizer (``rst_n_out = test_mode ? rst_n : stage[1]``). In the
functional mode ``test_mode`` is held at 0 by case analysis, so the reset's
path stops at that input. The timer makes such a pin a path end only under a
path delay, so the table, which holds every exception back and lists the
paths as if it were not there, never saw it.

2 Change
========

The exceptions are correct and were kept. ``flow/exceptions.tcl`` now also
sets, for each exception that names only ``-from`` points, a path delay over
the same points for the search alone, lists the path ends that are not
timing checks (kind ``stopped``), and removes the delay again. The comments
of the two reset exceptions in the functional constraints now name the bypass
mux as well.

3 Results
=========

``make exceptions`` was run on the routed layouts of release 1.0 with
sign-off's slow parasitics. The following table gives the counts.

================================ ========= ========= ==========
Figure                           Before    After     Sign-off
================================ ========= ========= ==========
rst_n pair, func, each           4         5         5
fe_rst_n pair, func, each        4         5         5
Functional mode, all             874       878       878
Shift mode, all                  10,650    10,650    10,650
Partition, both modes            0         0         0
================================ ========= ========= ==========

In the shift mode ``test_mode`` is 1 and the mux passes the reset on to the
clear pins, which the table already counted, so no ``stopped`` end appears
there.

4 Not checked
=============

The added search runs only for exceptions with ``-from`` points alone. An
exception with ``-to`` or ``-through`` points that case analysis stops short
of its end would still be missed, and none of the current constraints has
one.
