.. ===========================================================================
.. 2026-12-24_clock_slew.rst
.. Clock slew limit, memory branch repeaters and their check
.. ===========================================================================

=============================
Run record: clock slew limit
=============================

1 Runs
======

The constraints of both levels and modes now limit the slew at every pin of
the clock networks to 0.25 ns (specification, section 5.6). Both levels were
laid out again with ``make mlse_branch-final``, ``make mlse_branch-views``
and ``make mlse_top-final`` in a build folder of their own, from a copy of
commit e8e805e with the changes of this run, because the working tree held
unrelated edits in progress. The constraints changed, so every stage ran
from synthesis on. The same commands on the unchanged copy gave the release
1.0 layouts byte for byte, so those are the baseline. A second build from
commit 797fd79, which brings the timing views from each corner's own
extraction, confirmed the result.

The new ``make clock-slew`` measured the slew at every clock network pin of
both levels, at the slow, typical and fast corners in both modes. The
rebuilt layouts have no sign-off extraction, so the figures below for them
come from OpenROAD's extraction of each RC corner from the routed DEF, with
the script of the timing views, run by hand through the same measurement. On
the release layouts at the slow corner this extraction gave exactly sign-off's
slew at all 1,175 clock pins above 0.1 ns. Sign-off's extraction gave long
clock wires up to 1.37 times the slew of the router's own, which the make
target reads when no sign-off extraction exists.

2 Cause
=======

On the release layouts the limit is broken in two places. Each memory branch
had one ``sg13g2_buf_8`` at the clock port that drove the whole way to its
memory, up to 1,740 um, and the branch's second buffer saw up to 0.355 ns at
the slow corner with sign-off's extraction::

    mlse_branch  slow   func   signoff    clk         0.257     0.250  clk_memory_0_1_5614/A (buffer_in)
    mlse_top     slow   func   signoff    clk         0.355     0.250  clk_memory_0_1_9417/A (buffer_in)

At the top the ``clk`` port's wire runs about 750 um down the channel between
the north partitions, which holds no cells, and the ``sg13g2_buf_4`` that the
constraints assume at the port drove that wire with seven loads at its foot,
the tree's root and six memory branches of 8 fF each. The foot then saw
0.277 ns. With small first buffers in place of the large ones it fell to
0.219 ns in a trial session on the same layout, against 0.185 ns at the foot
of ``hclk``, which has one load.

The limit in the constraints also changes the tree. Where a clock-path limit
is set, the router's tree builder aims its leaves at a share of it, 167 ps
for 0.25 ns, in place of the 84 ps that it took from the libraries before.
Built so, with the old memory branches, the top's ``hclk`` root reached
0.258 ns and the foot of its ``clk`` port 0.349 ns on the router's
extraction.

3 Change
========

``flow/cts.tcl`` builds each memory branch from the place of the tree's root
beside the port. A large buffer there drives the way to the memory, which
runs first along y and then along x, with repeaters spaced evenly so that no
stretch is longer than ``memory_hop`` (900 um), and the stages beside the
memory follow as before. At the top each branch starts with an
``sg13g2_buf_2`` on the port's net (``memory_port_buffer``), so that the
channel's far end carries small loads. The tree is built to a clock-path
limit of 0.18 ns (``cts_slew_limit``), the constraints' 0.25 ns divided by
1.37, and the constraints' limit is read again before the repair. The tree
builder then aims its leaves at 139 ps.

Two other limits for the build were tried in trial builds. At 0.1086 ns, which
gives back the aim of 84 ps, the tree builder left about 0.5 ns of skew in the
top's ``clk`` tree (0.419 ns of register skew where the clock report could
run), and setup slack fell to 0.70 to 0.76 ns at the top and to 0.24 to 0.31
ns in the partition. Without a limit of its own for the build, the tree took
the aim of 167 ps from the constraints, a partition tree buffer reached 0.222
ns on the router's extraction, and the skew of ``hclk`` rose to 0.100 ns.

``flow/handoff_sdc.tcl`` now fails a hand-off constraints file that lacks the
clock-path limit of any clock. The hand-off files of the release layouts,
written again with the new constraints, carry it for every clock::

    set_max_transition -clock_path 0.250000 [get_clocks {clk}]
    PASS mlse_top func hclk clock-path slew limit: 0.250 ns

4 Clock slew before and after
=============================

The following table gives the worst slew of each level and clock in the
functional mode, before on the release layouts with sign-off's extraction
and after on the rebuild from e8e805e with the corner extraction. The shift
mode gave the same figures.

=========== ======= ====== ====================================== ======================================
Level       Clock   Corner Before, ns                             After, ns
=========== ======= ====== ====================================== ======================================
mlse_branch clk     slow   0.257, memory branch, second buffer    0.169, tree buffer input
mlse_branch clk     typ    0.193, memory branch, second buffer    0.108, tree buffer input
mlse_branch clk     fast   0.158, memory branch, second buffer    0.074, tree buffer input
mlse_top    clk     slow   0.355, memory branch, second buffer    0.221, port's foot
mlse_top    clk     typ    0.277, memory branch, second buffer    0.139, tree inverter input
mlse_top    clk     fast   0.224, memory branch, second buffer    0.115, tree inverter input
mlse_top    fe_clk  slow   0.190, memory branch, second buffer    0.172, tree buffer output
mlse_top    fe_clk  typ    0.133, memory branch, second buffer    0.112, tree buffer input
mlse_top    fe_clk  fast   0.099, memory branch, second buffer    0.073, tree buffer output
mlse_top    hclk    slow   0.185, port's foot                     0.199, port's foot
mlse_top    hclk    typ    0.127, tree inverter input             0.122, port's foot
mlse_top    hclk    fast   0.097, tree inverter input             0.082, port's foot
=========== ======= ====== ====================================== ======================================

The ``clk`` port's own slew fell from 0.263 to 0.215 ns at the slow corner.
The memories' clock pins stay at 0.046 ns or less and the registers' at
0.141 ns or less at the slow corner, and the registers' reach 0.090 ns at the
typical corner, against sign-off's 0.150 ns there. The build from 797fd79
gave 0.224 ns (``clk``), 0.197 ns (``fe_clk``) and 0.189 ns (``hclk``) at the
slow corner with the same extraction. On the router's extraction the make
target passed both builds, at 0.210 ns or less.

5 Timing, leads and skew
========================

The following table compares the flow's own figures on the router's
extraction. The middle column is a build from e8e805e with the new
constraints and the old clock tree stage.

=============================================== ================ ================ ================
Figure                                          Release 1.0      Limit only       After
=============================================== ================ ================ ================
setup slack, partition / top                    0.355 / 1.036 ns 0.33 / 0.89 ns   0.464 / 1.038 ns
hold slack, partition / top                     0.13 / 0.12 ns   0.14 / 0.12 ns   0.13 / 0.14 ns
register skew, partition clk, slow / fast       0.091 / 0.048 ns 0.105 / 0.060 ns 0.140 / 0.060 ns
register skew, top clk, slow / fast             0.178 / 0.081 ns 0.187 / 0.094 ns 0.167 / 0.082 ns
register skew, fe_clk, slow / fast              0.046 / 0.016 ns 0.071 / 0.029 ns 0.028 / 0.017 ns
register skew, hclk, slow / fast                0.030 / 0.013 ns 0.102 / 0.044 ns 0.061 / 0.026 ns
register mean arrival, partition / top clk      1.298 / 1.966 ns 1.133 / 1.868 ns 1.498 / 2.072 ns
memory lead, partition, slow / fast             0.495-0.580 /    0.508-0.588 /    0.452-0.535 /
                                                0.196-0.229 ns   0.206-0.241 ns   0.189-0.228 ns
memory lead, top clk, slow / fast               0.559-0.651 /    0.561-0.660 /    0.510-0.601 /
                                                0.225-0.250 ns   0.226-0.254 ns   0.213-0.256 ns
memory lead, fe_clk, slow / fast                0.480-0.562 /    0.482-0.558 /    0.534-0.552 /
                                                0.205-0.241 ns   0.207-0.228 ns   0.230-0.238 ns
memory input hold slack, fast, partition / top  0.152 / 0.145 ns 0.153 / 0.147 ns 0.156 / 0.161 ns
hold buffers ahead of the memories              91 / 69          94 / 64          123 / 96
memory branch buffers, partition / top          15 / 62          9 / 52           23 / 79
slew at the slow corner, router's extraction    0.265 ns         0.349 ns         0.207 ns
=============================================== ================ ================ ================

Setup and hold held or improved at both levels. The leads at the slow corner
lie from 0.452 to 0.601 ns, against 0.480 to 0.651 ns before. The skew rose
from 0.091 to 0.140 ns in the partition and from 0.030 to 0.061 ns on
``hclk``, since the tree's leaves now aim at 139 ps, and the partition's
memories carry 32 more hold buffers. The partition's registers now sit
0.2 ns later, which its views give to the top. At the clock tree stage all
six memory branches of ``clk`` at the top reached ``memory_stages`` short of
their target, and the routed repair then added one or two stages to four of
them. The build from 797fd79 gave the same partition and a top with
1.027 ns of setup and 0.12 ns of hold slack.

6 Check of the measurement
==========================

Run on the release layouts with sign-off's extraction, ``make clock-slew``
failed with 28 faults and exit status 2. Among them::

    FAIL .../mlse_branch.slow.func.rpt (mlse_branch, slow, func): clk_memory_0_1_5614/A (buffer_in, clk) slew 0.257 ns over the limit of 0.250 ns
    FAIL .../mlse_top.slow.func.rpt (mlse_top, slow, func): clk (port, clk) slew 0.263 ns over the limit of 0.250 ns
    FAIL .../mlse_top.slow.func.rpt (mlse_top, slow, func): clk_memory_0_1_9417/A (buffer_in, clk) slew 0.355 ns over the limit of 0.250 ns
    FAIL .../mlse_top.typ.func.rpt (mlse_top, typ, func): clk_memory_0_1_9417/A (buffer_in, clk) slew 0.277 ns over the limit of 0.250 ns
    clock slew: FAILED, 12 reports, 28 faults

The verdict was also run by hand on copies of passing reports, with one
report removed, the limit lines taken out of one, a slew written with a comma
in another and a fourth cut short. It failed with exit status 1 and these
lines::

    FAIL .../mlse_branch.slow.func.rpt (mlse_branch, slow, func): section 'limit' is missing
    FAIL .../mlse_branch.slow.func.rpt (mlse_branch, slow, func): clock clk has pins but no limit line
    FAIL .../mlse_branch.typ.func.rpt (mlse_branch, typ, func): slew '0,072' is not a slew
    FAIL .../mlse_top.typ.shift.rpt:7813: unparsed line: worst level=mlse_top corner=typ mode=shift clock=hclk kind=port pins=1 slew
    FAIL .../mlse_top.typ.shift.rpt (mlse_top, typ, shift): the report does not close with 'end'
    FAIL mlse_top, corner fast, mode shift: no report

With a limit of 0.300 ns written into one report, the verdict, which the
make target gives the specification's 0.25 ns, failed with::

    FAIL .../mlse_top.slow.func.rpt (mlse_top, slow, func): clock clk has a limit of 0.300 ns, looser than 0.250 ns

On a build folder without layouts the make target failed with the same
``no report`` lines, and the hand-off check failed on a copy of the top's
functional constraints without the limit lines::

    FAIL mlse_top func clk: no clock-path slew limit

The sign-off command's ``sdc``, ``constrained`` and ``exceptions`` checks
passed at both levels with the new constraints.

7 Not checked
=============

The rebuilt layouts were not signed off, and no flat timing, equivalence
check, scan simulation or DRC was run on them. Their slew at sign-off rests
on the corner extraction, which was compared with sign-off's at the slow
corner only. The hand-off constraints were written again only for the release
layouts. The make target reads the router's extraction where sign-off's is
missing, and sign-off read long clock wires up to 1.37 times slower there,
so a pass on it does not clear sign-off.

The slew at the foot of the top's ``clk`` and ``hclk`` ports rests on the
``sg13g2_buf_4`` that the constraints assume at the chip's side, and it is
the least margin left, 0.026 to 0.029 ns at ``clk`` and 0.051 to 0.061 ns
at ``hclk`` in the two builds. The foot of ``hclk`` rose from 0.185 to
0.199 ns with the same root cell, and the cause was not traced. The routed
repair trims memory branches from their far end and expects the first stage
on the port's net.
In the recorded builds it only added stages, but one that removes stages can
leave a repeater driving the memory's clock pins from up to 900 um. The
clock report stops where an antenna diode sits on a clock net, which three
trial builds showed on ``hclk``, and its slew section still says that no
constraint limits clock slew. The tree builder's leaf aim can only be held
through the clock-path limit from the clock tree stage, so the partition's
skew was not brought back to 0.091 ns.
