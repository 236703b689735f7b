.. ===========================================================================
.. 2026-12-24_corner_views.rst
.. Timing views from each corner's own extraction
.. ===========================================================================

=======================================================
Run record: timing views from each corner's extraction
=======================================================

1 Cause
=======

The views rule wrote the slow, typical and fast Liberty views of a routed
level from the flow's one nominal extraction (``final/final.spef``), which
the router makes with the platform's rules. Sign-off extracts the routed DEF
once with OpenROAD, with the same rules and the technology LEF's via
resistances, and writes each corner by scaling every capacitance. The
headers of its three SPEF files of the partition give ``*C_UNIT`` 1.12 PF
(slow), 1 PF (typ) and 0.88 PF (fast) over identical bodies, so resistance
is the same at every corner.

The following table compares the router's nominal extraction of the
partition (release 1.0 layout, 22,541 nets) with sign-off's typical one.

=================================== ========================= =====================
Figure                              Router, nominal           Sign-off, typ
=================================== ========================= =====================
total capacitance                   1.031 of sign-off's       1
net capacitance, median deviation   7.1% (90th percentile     -
                                    20.8%)
cut resistance, Via1 to Via4        2.0 ohm                   20 ohm
cut resistance, TopVia1, TopVia2    0.4 and 0.22 ohm          4.0 and 2.2 ohm
total resistance                    0.228 of sign-off's       1
=================================== ========================= =====================

The slow view therefore rested on about 8% less capacitance and a quarter
of the resistance of sign-off's slow extraction. In the router the cut
resistances can be set to sign-off's, which brought the total resistance
within 0.4%, but no engine or option of its extraction moved the net
capacitances, ``adjust_rc`` is not implemented, and one model of the rules
is extracted whatever the corner. The extraction therefore runs in
OpenROAD.

2 Change
========

For each corner the views rule now runs ``flow/views_rc.tcl`` in OpenROAD
and then ``flow/views.tcl`` in the router. The first reads the routed DEF
with the technology, cell and memory LEFs (and the partition's LEF at the
top), extracts with ``define_process_corner -ext_model_index 0`` and the
platform's rules, applies ``adjust_rc -res_factor 1.0`` with ``-cc_factor``
and ``-gndc_factor`` of 1.12, 1.00 or 0.88, and writes
``views/LEVEL_CORNER.spef``. The second reads that SPEF in place of
``final.spef`` and writes the view and the per-corner reports as before.
The rule's inputs now hold ``final.def``, ``flow/views_rc.tcl`` and, at the
top, the partition's LEF.

Three checks were added. They are given in the following table.

============== ================================================ ======================
Target         Compares                                         Fails beyond
============== ================================================ ======================
views-spef     each corner's SPEF of both levels with           1e-4 of a net's C or
               sign-off's in ``$(BUILD)/signoff``, net by net   R, or another number
                                                                of resistors
views-compare  one corner's view, timed as the one cell of a    0.005 ns in a port
               wrapper, with the routed level on sign-off's     group or at a port
               extraction of that corner (partition, slow by
               default)
views-top      the top through the partition views with the     0.010 ns on a path
               top flat, slow and fast, setup and hold, both    into or out of a
               on the views rule's extraction                   partition
============== ================================================ ======================

Each also fails on a missing file, an unparsed line, a report without its
closing line, or a driver on a timed path without parasitics.

The runs were made from a copy of commit e8e805e with this change applied,
because the working tree held other changes in progress. Both levels were
built again in a build folder of their own with the flow of e8e805e, and
every stage came out as in release 1.0 (the final netlists' SHA-256 sums
873f68bc and 155c2f09). Sign-off's own parasitics of these layouts were
made with ``signoff run signoff/LEVEL.toml --only parasitics`` into the
build folder (37 s and 42 s). The partition's new views rule took 16.5 s.

3 Extraction against sign-off's
===============================

``make views-spef`` on the release layouts passed with 0 faults. The
following table gives each file's worst deviation of one net from
sign-off's. The totals of capacitance and resistance equal sign-off's to
five decimals in every file.

=========== ======== ======== ================================
Level       Corner   Nets     Worst deviation of a net
=========== ======== ======== ================================
mlse_branch slow     22,541   9.3e-6
mlse_branch typ      22,541   0
mlse_branch fast     22,541   8.4e-6
mlse_top    slow     21,912   8.8e-6
mlse_top    typ      21,912   0
mlse_top    fast     21,912   9.0e-6
=========== ======== ======== ================================

The deviations are the rounding of the scaled values in the SPEF text.

4 Partition's view against its own timing
=========================================

``make views-compare`` times the routed partition on sign-off's slow SPEF
from the views' constraints (no driving cells), with every port delay set
to zero at the clock's edge and the clock uncertainty left out, as the
view has it. An input's figure is its setup requirement at the pin, where
a negative one lets data arrive after the clock edge, and an output's is
its clock-to-output delay. The view is timed the same way as the one cell
of a wrapper. The following table gives the worst figure of each port
group for the level and the difference of each view from it. A positive
difference at an input makes the view stricter than the level, and a
negative one at an output makes it optimistic.

============= ===== ========== ================ ================
Group         Ports Level, ns  Nominal view -   Corner view -
                               level, ns        level, ns
============= ===== ========== ================ ================
cmd_page      1     -0.4298    +0.0390          +0.0000
cmd_sample    20    -0.2573    +0.0006          +0.0000
cmd_slice     1     -0.4075    +0.0272          +0.0000
cmd_state     6     -0.3748    +0.0395          +0.0000
cmd_step      4     -0.3890    +0.0450          +0.0000
cmd_valid     1     -0.4859    +0.0408          +0.0000
rst_n         1     0.9308     +0.0051          +0.0000
scan_in       8     -0.0327    +0.0113          +0.0000
seed_data     32    -0.3429    +0.0433          -0.0001
seed_tap      2     -0.4580    +0.0388          +0.0000
seed_valid    1     -0.4141    +0.0377          +0.0000
win_group     3     -0.3592    +0.0299          +0.0000
win_select    24    -0.1301    -0.0014          +0.0000
win_valid     1     -0.0644    -0.0107          +0.0000
contrib_data  64    2.1255     -0.0600          +0.0013
contrib_valid 1     2.0857     -0.0659          +0.0013
scan_out      8     2.8237     -0.1798          +0.0007
============= ===== ========== ================ ================

The nominal view asked up to 45 ps more setup at the inputs than the
partition needs, and gave outputs up to 180 ps early, which is optimistic
for the top. The corner view agrees within 1.3 ps in every group and
1.4 ps at every port. The typical and fast views were compared the same
way. The nominal ones differed by up to 71 ps and 58 ps at a port, and the
corner ones agree within 0.7 ps at every port.

The views sessions' own reports of the partition moved as follows. Slow
setup slack fell from +0.355 ns to +0.217 ns, which is the partition's
figure in the closing sign-off. Fast hold slack fell from +0.123 ns to
+0.107 ns. The clock insertion delay of the slow view at zero clock slew
rose from 1.228 ns to 1.303 ns, and that of the fast view from 0.544 ns to
0.578 ns.

5 Top through the views against flat timing
===========================================

``make views-top`` times the top's routed database with the partitions'
views of one corner, and the top flat with each partition linked from its
netlist and given its own SPEF. Both read the views rule's extraction of
both levels, the functional constraints with their driving cells and
propagated clocks. Paths across a partition boundary are taken between
registers alone, because the port budgets count from the mean arrival of
every register that a session sees, and flat that includes the
partitions' registers. The worst fe_clk setup path, from the port
``rst_n``, shows that shift: 3.473 ns through the views and 3.554 ns flat.

The following table gives, over the four partitions, the largest
difference of the slack through the views from the flat slack, on the
release layout of the top. A positive difference favours the views.

====== ===== ============ ================ ================
Corner Check Direction    Nominal views,   Corner views,
                          ns               ns
====== ===== ============ ================ ================
slow   setup into         -0.003           +0.001
slow   setup out of       +0.061           -0.003
slow   hold  into         +0.047           -0.001
slow   hold  out of       -0.065           +0.001
fast   setup into         +0.005           +0.000
fast   setup out of       +0.005           -0.001
fast   hold  into         +0.029           -0.001
fast   hold  out of       -0.007           +0.000
====== ===== ============ ================ ================

With the nominal views the top read hold into the partitions up to 29 ps
better at the fast corner than flat timing does. With the corner views
every path across the boundaries agrees within 3 ps.

The following table gives the worst slack of each clock, setup at the slow
corner and hold at the fast one. Flat timing also holds the paths inside
the partitions, where the worst clk setup path lies (+0.217 ns).

========== ========================== ========================== ==========================
Clock      Release top, nominal       Release top, corner        Rebuilt top, corner
           views (views / flat)       views (views / flat)       views (views / flat)
========== ========================== ========================== ==========================
clk setup  +0.994 / +0.217            +0.994 / +0.217            +0.909 / +0.217
fe_clk     +3.473 / +3.554            +3.473 / +3.554            +3.619 / +3.712
setup
hclk setup +1.183 / +1.183            +1.183 / +1.183            +0.800 / +0.800
clk hold   +0.110 / +0.110            +0.110 / +0.110            +0.116 / +0.103
fe_clk     +0.111 / +0.111            +0.111 / +0.111            +0.125 / +0.125
hold
hclk hold  +0.147 / +0.147            +0.147 / +0.147            +0.152 / +0.152
========== ========================== ========================== ==========================

The rebuilt top's flat clk hold slack of +0.103 ns is a path from the port
``scan_in[34]``, whose budget differs between the two sessions as above.

6 Top rebuilt on the new views
==============================

The level rules do not name the partition's Liberty views among the inputs
of the top's stages after synthesis, and synthesis gave the same netlist
with the new slow view, so ``make mlse_top-views`` left the top's layout
as it was. The top's stamps from the floorplan on were removed in the
build folder, and the top was built again in 61 s. Its layout changed.
The following table gives the top's timing at the end of the flow. The
final stage times on the router's extraction of the top, and the views
sessions on each corner's own (before the change, on the nominal one).

================================= ====================== ======================
Report                            Release top            Rebuilt top
================================= ====================== ======================
final stage, clk setup            +1.036 ns              +0.934 ns
final stage, fe_clk setup         +3.690 ns              +3.818 ns
final stage, hclk setup           +1.400 ns              +1.070 ns
final stage, hold                 +0.12 ns               +0.13 ns
views session, slow setup         +1.086 ns              +0.788 ns
views session, fast hold          +0.076 ns              +0.106 ns
================================= ====================== ======================

The rebuilt top still closes at both corners, through the views and flat
(section 5). Its hclk setup slack at the slow corner fell from +1.183 ns
to +0.800 ns on the fabric's read data output (``ahb_rdata[13]``), a path
that stays within the top and moved with its layout. ``make views-top``
passed on the rebuilt top as well, within 3 ps on every path across the
boundaries.

7 Checks seen to fail
=====================

Each check was run once on an input that must fail it.

* ``make views-compare`` with the nominal slow view in place of the
  corner one failed in 15 of 17 groups and at 173 of 178 ports (section 4),
  for example::

      FAIL output group scan_out: view 2.6439 ns against level 2.8237 ns, -0.1798 ns beyond 0.0050
      FAIL 173 ports beyond 0.0050 ns
      views compare: FAILED, 17 groups, 2 ports untimed in both, worst difference 0.1798 ns by group, 0.1798 ns by port (scan_out[7]), tolerance 0.0050 ns, 21 faults

  The nominal typical and fast views failed at 177 and 165 ports. A
  missing SPEF stopped the target (``No rule to make target``). A level
  report with a figure that is no number and a view report cut before its
  closing line failed with ``unparsed line`` and ``the report does not
  close with 'end'``.
* ``make views-top`` on the release top with the nominal views failed
  with 16 faults (section 5).
* ``views_compare.py spef`` on the router's nominal SPEF against sign-off's
  slow one failed on all 22,541 nets. ``make views-spef`` on the rebuilt
  top failed against sign-off's extraction of the release top, which is of
  another layout (4,200 nets in one file alone).

8 Not checked
=============

* Sign-off was not run on the rebuilt top, whose extraction was compared
  with no sign-off SPEF. It rests on the method that matched sign-off on
  the release layouts.
* ``make views-compare`` handles a level of one clock, so the top's own
  views were not compared with the top's timing. It judges setup
  requirements and clock-to-output delays at zero slew and 10 fF. Hold
  arcs and other table points are judged only through ``make views-top``,
  at the slow and fast corners in the functional mode. The typical corner
  of the top and the shift mode were not compared.
* The flow's stages still time on the router's extraction, with a tenth of
  the kit's via resistance.
* The hand-off was not built again, and the tools' README does not list the
  extraction step in OpenROAD yet.
* The views checks and their failing inputs do not run in CI.
