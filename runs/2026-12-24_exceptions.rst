.. ===========================================================================
.. 2026-12-24_exceptions.rst
.. Endpoints of every timing exception
.. ===========================================================================

Timing exceptions of the routed levels
======================================

The detector top counts 25 exceptions in sign-off: the four case analyses of
``scan_en`` and ``test_mode``, 15 path exceptions in the functional mode and 6
exception lines in the shift mode, two of them inside the loop over the clock
crossings. The partition has its four case analyses and no path exception.
Before this run sign-off counted 11,528 excepted endpoints at the top: 878 in
the functional mode and 10,650 in the shift mode.

1. Method
---------

``flow/exceptions.tcl`` runs in the router on a level's ``final.odb`` at the
slow corner, with propagated clocks and sign-off's slow parasitics. It sources
the mode's constraints with every ``set_max_delay``, ``set_false_path`` and
``set_multicycle_path`` recorded by SDC line and held back, then lists the
endpoints of each one with ``find_timing_paths`` over its own ``-from``,
``-to`` and ``-through`` (one path per endpoint, setup for a maximum delay and
hold for ``-hold``). Each endpoint is sorted by pin kind and by the top-level
module it belongs to. ``make exceptions`` writes one table per level and mode
(``LEVEL.MODE.rpt``, endpoints in ``LEVEL.MODE.rpt.ends``). The script fails on
a missing file, an argument it can't parse, or an exception with no endpoint.

Because the exceptions are held back, an endpoint that two exceptions reach is
counted under both, as in sign-off's own count. The first stages of the reset
synchronizers in foreign domains are such endpoints: each is reached from its
reset port and from the clock of that port's input delay.

2. Functional mode
------------------

The functional exceptions of the top reach the endpoints below. Line numbers
are those of the constraints after this run.

====  ==============================  =========  =====  ============================================
Line  Exception                       Checks     Ends   Endpoints
====  ==============================  =========  =====  ============================================
102   max delay from rst_n            setup      4      clear pins of ``u_core_reset`` (2), first
                                                        stages of the core reset synchronizers in
                                                        ``u_sample_buffer`` and ``u_config_cdc``
103   hold false path from rst_n      hold       4      as line 102
107   max delay from fe_rst_n         setup      4      clear pins of ``u_fe_reset`` (2), first
                                                        stages of the front-end reset synchronizers
                                                        in ``u_sample_buffer`` and ``u_ahb_regs``
108   hold false path from fe_rst_n   hold       4      as line 107
116   max delay fe_clk to clk         setup      10     write pointer synchronizer (9 bits), front-end
                                                        reset synchronizer
117   max delay clk to fe_clk         setup      10     read pointer synchronizer (9 bits), core
                                                        reset synchronizer
118   hold false path fe_clk to clk   hold       10     as line 116
119   hold false path clk to fe_clk   hold       10     as line 117
124   max delay hclk to clk           setup      404    ``cfg_core`` (401 bits), request synchronizer,
                                                        ``u_fabric_sync``, fabric reset synchronizer
125   max delay clk to hclk           setup      2      acknowledge synchronizer, core reset
                                                        synchronizer in ``u_config_cdc``
126   hold false path hclk to clk     hold       404    as line 124
127   hold false path clk to hclk     hold       2      as line 125
135   max delay hresetn to clk        setup      2      ``u_fabric_sync``, fabric reset synchronizer
140   max delay fe_clk to hclk        setup      2      overflow toggle synchronizer, front-end reset
                                                        synchronizer in ``u_ahb_regs``
141   hold false path fe_clk to hclk  hold       2      as line 140
====  ==============================  =========  =====  ============================================

The hclk to clk pair is large because the register set is copied into
``cfg_core`` as a whole when the synchronized request toggle changes, and each
of its 401 bits is a crossing endpoint. Every other crossing ends on the first
stage of a synchronizer. No functional exception reaches a scan pin, a clock
gate, a memory, a partition or an output port.

The written reasons of the two reset pairs said that only the clear pins of
the port's own synchronizer see the reset. The reset also feeds the data input
of the synchronizer that takes it into each foreign domain, as the crossing
scheme of the sign-off configuration states, and that input needs the bound.
The comments now say so, and the exceptions are unchanged.

3. Shift mode
-------------

With ``test_mode`` high both resets bypass their synchronizers and drive the
clear pins directly, so rst_n reaches every register of the core and the
partitions' reset inputs. The table below gives the shift exceptions before
and after this run.

=======================================  ======  =====  ==========================================
Exception                                Before  After  Endpoints
=======================================  ======  =====  ==========================================
max delay and hold false path, rst_n     4,744   4,744  4,738 clear pins, 4 partition ``rst_n``,
                                                        2 first stages of foreign synchronizers
max delay and hold false path, fe_rst_n  153     153    151 clear pins (149 in ``u_sample_buffer``),
                                                        2 first stages of foreign synchronizers
fe_clk to clk pair                       10      10     as in the functional mode
clk to fe_clk pair                       10      10     as in the functional mode
hclk to clk pair                         404     404    as in the functional mode
clk to hclk pair                         2       2      as in the functional mode
fe_clk to hclk pair                      2       2      as in the functional mode
hclk to fe_clk pair                      0       none   removed
=======================================  ======  =====  ==========================================

Each count holds once for the maximum delay and once for the hold false path.
The two reset pairs also reach the first stages of the foreign reset
synchronizers (two D pins each), which their comment did not name. A ``-to``
of the clear pins (``*/RESET_B``) and of ``u_branch*/rst_n`` was tried first
and met sign-off, but the flat timing check then failed in shift mode with
eight warnings, because the partitions' reset inputs are hierarchical pins
there and no path can end at them (STA-3440), and ``*/RESET_B`` does not
reach the partitions' clear pins::

    FAIL build/checks/flat/extracted/slow.shift.rpt (slow, shift): 8 warnings from the constraints
    FAIL build/checks/flat/extracted/fast.shift.rpt (fast, shift): 8 warnings from the constraints

The pairs were therefore left open at the endpoints, and their comment now
names every endpoint they reach: the clear pins, the partitions' reset
inputs and the first stages of the synchronizers in the other domains. The
flat timing check then passed in both modes.

The hclk to fe_clk pair of the crossing loop matched no path, because nothing
crosses that way, and the table of the previous constraints failed on it (exit status 1)::

    exceptions: 16 in /tmp/previous/mlse_top.shift.sdc, 10650 excepted endpoints
    FAIL exceptions that cover no endpoint: /tmp/previous/mlse_top.shift.sdc:118 set_max_delay,
         /tmp/previous/mlse_top.shift.sdc:119 set_false_path

It was taken out of the loop, and the comment above the loop says why.

4. Sign-off
-----------

Sign-off was run with ``--only sdc,constrained,exceptions,slack`` on the
final constraints and the rebuilt top, and all four checks passed (sdc 22 of
22, constrained 19 of 19, exceptions 3 of 3, slack 48 of 48 items). It
counts 25 exceptions and 11,528 excepted endpoints, as before, since the
removed pair covered none. The partition passed the same four checks with 4
exceptions and no excepted endpoint.

5. Open points
--------------

* In the functional mode sign-off counts 5 endpoints under each reset pair,
  where the table finds 4 (874 against 878 in all). The fifth endpoint was not
  identified.
* The partition's constraints have no path exception, so its two tables are
  empty and were not changed.
* Whether each exception's paths are truly false or bounded is argued by the
  comments and the crossing schemes, and was not proved here.
