.. ===========================================================================
.. 2026-12-24_lanes8_first_pass.rst
.. First full pass of the eight-lane grade
.. ===========================================================================

==========================================
Run record: eight-lane grade, first pass
==========================================

1 Runs
======

Both levels of the eight-lane grade were built from synthesis to GDS and
views with the flow of the four-lane design, unchanged, in build/lanes8
(commits caa1938 to f389408). No RTL change was needed: placed and routed
timing met the period at both levels, so the recursion stays at 15 cycles
and no retiming register was added. The runs were::

    make lanes8-mlse_branch-views THREADS=8
    make lanes8-mlse_top-views THREADS=8
    signoff run signoff/mlse_branch_lanes8.toml -j 8 --out build/lanes8/signoff/mlse_branch
    signoff run signoff/mlse_top_lanes8.toml -j 8 --record --out build/lanes8/signoff/mlse_top
    signoff run signoff/mlse_branch_lanes8.toml -j 8 --record --out build/lanes8/signoff/mlse_branch
    signoff run signoff/mlse_top_lanes8.toml -j 8 --record --out build/lanes8/signoff/mlse_top
    make lanes8-mlse_branch-check lanes8-mlse_top-check lanes8-cell-count THREADS=8
    make lanes8-scan-shift-branch lanes8-scan-shift-top SCAN_STAGE=final
    make lanes8-views-compare lanes8-clock-slew lanes8-views-spef lanes8-views-top
    make lanes8-flat-timing FLAT_PARASITICS=extracted
    make lanes8-edge-ir THREADS=4
    make lanes8-mlse_top-congestion

The RTL list tb/rtl.f compiled alone, without a grade's define, stops
with an error at the package's LANES line, as the selection intends.

The layout stages were run again several times with other thread counts,
which the stage stamps count, and every rerun gave the same routed DEF and
GDS. The function of the grade, its mutants and four-state runs are in the
eight-lane function record, and its sky130 reference in the eight-lane
sky130 reference record of the runs.

2 Sign-off
==========

The first whole runs failed three checks, all settled without a layout
change. The partition's structure check refused the eight constant-output
entries for bit 15 of the squared errors::

    fail listed: 8 [[allow]] names that match no finding: constant_output contrib_data[15], ...

The bit leaves an output register whose input synthesis does not reduce to
0, so the check finds no constant there. The entries were removed and the
specification says why (section 10.2). The partition's record check failed
because runs/signoff.csv had no row for the grade, and the top's levels
check failed on the partition's report. The second runs, on the same
layouts, gave the following results.

=================== ============= ======== ============================
Configuration       Verdict       Checks   Not applicable
=================== ============= ======== ============================
mlse_branch_lanes8  SIGNOFF PASS  29       frozen, rebuilt, levels,
                                           faults, record
mlse_top_lanes8     SIGNOFF PASS  30       frozen, rebuilt, faults,
                                           record
=================== ============= ======== ============================

Record is not applicable because both runs wrote their figures with
``--record``. Both modes, func and shift, are timed by the slack check of
each run. The DRC check notes that density was not checked, as for the
four-lane levels.

3 Slack
=======

The following table gives the worst slack of each level at each stage, in
ns. Placed to routed figures are the flow's own, on the router's RC, at the
slow corner with scan flip-flops, clock gates, 5% OCV and uncertainty. Hold
before the clock tree is not repaired. The sign-off figures are the
sign-off command's, on its own extraction.

========================== ============= ============= ============= =============
Stage                      Partition     Partition     Top           Top
                           setup         hold          setup         hold
========================== ============= ============= ============= =============
Placed                     +0.533        -0.51         +0.954        -0.52
Clock tree                 +0.377        +0.10         +0.961        +0.10
Global route               +0.476        +0.10         +0.686        +0.10
Routed                     +0.284        +0.14         +0.943        +0.14
Sign-off                   +0.120        +0.125        +0.715        +0.118
Four-lane placed           +0.45         -0.47         +0.98         -0.54
Four-lane routed           +0.46         +0.13         +1.03         +0.12
========================== ============= ============= ============= =============

Both placed figures lie well inside 5% of the period (0.365 ns). The worst
setup paths at sign-off, slow corner, are::

    mlse_branch  0.1196  win_valid_q -> u_lms.l1_scaled[44]
    mlse_branch  0.1405  win_valid_q -> u_lms.l1_scaled[41]
    mlse_top     0.7153  u_sequencer.depth[6] -> u_survivor.trace_mark
    mlse_top     0.7681  u_decision_queue.write_ptr[1] -> u_sequencer.inflight[0]
    mlse_top     0.9324  u_ahb_regs.index_q[0] -> ahb_rdata[1]         (hclk)

and the worst hold paths at the fast corner::

    mlse_branch  0.1252  u_tap_hold.g_entry[11].stored[87] -> u_tap_hold.g_entry[19].stored[87]
    mlse_top     0.1176  u_acs.g_bank[0].g_group[0].metric[51] -> u_acs.staged[4][9]
    mlse_top     0.1224  smp_data[14] -> u_sample_buffer.sample_word[14]  (fe_clk)

The partition's latest path runs from the winner's valid into the first
stage of the LMS error recompute.

4 Floorplan and routing
=======================

The partition's outline follows from its synthesis (specification,
section 10.4): 1,910.88 x 740.88 um against 1,869.60 x 721.98 um at four
lanes. The top is 3,861.60 x 1,927.80 um, 2.00:1. Its 245 partition pins
are packed from the band-side end, so in the top the contribution bus lies
within 161 um and the winner bus within 232 um of the die's vertical centre
line.

The partition's global route left no gcell edge over its adjusted capacity.
The top's left 1,054 edges over the adjusted capacity by 4,636 tracks, every
one with free tracks, so there is no overflow. They lie in the channel
between the north partitions, where Metal2 and Metal4 are held to 10% for
the fabric's wires, and the four-lane top gives 1,023 edges and 4,012 tracks
there. The band itself shows a few single edges one to four tracks over. The
following picture draws the edges over the adjusted capacity, yellow for one
track and red for 20, on the placed top (runs/mlse_top_lanes8_congestion.png).

.. image:: mlse_top_lanes8_congestion.png

The router left no DRC marker and no antenna violation at either level.
The routed pictures are runs/mlse_branch_lanes8_final.png and
runs/mlse_top_lanes8_final.png.

5 Own checks
============

The following table gives each own check of the grade, by class. Each
passed.

============== ================================== ==============================================
Class          Check                              Result
============== ================================== ==============================================
Floorplan      floorplan and channels, partition  0 faults
Floorplan      floorplan and channels, top        0 faults, 2.00:1, 30 um channels
Timing         flat timing, slow and fast,        clk +0.119, fe_clk +2.360, hclk +0.874 setup;
               func and shift, extracted          clk +0.097 hold at the fast corner
Timing         views against the partition        worst 0.0013 ns (scan_out[7]), tolerance 0.005
Timing         views against flat timing          32 paths, tolerance 0.010 ns, 0 faults
Timing         views' parasitics against          6 files, tolerance 1e-4 of each net, 0 faults
               sign-off's
Clocks         clock-path slew                    worst 0.223 ns at the top's clk root (slow),
                                                  limit 0.25 ns
Scan           scan shift, partition              8 chains, 482 and 483 flip-flops, 0 faults
Scan           scan shift, top                    48 chains, 0 faults
Size           cell count                         19,752 and 14,912 synthesized; 125,507 placed
Power          edge-fed drop                      partition 0.087% (u_branch0), 0.087%
                                                  (u_branch2); top 0.77%; limit 1.5% a level
============== ================================== ==============================================

The top's edge-fed drop rose from 0.52% at four lanes to 0.77%, with the
power of the workload at 168.9 mW against 92.8 mW. The partition takes
35.9 mW against 19.2 mW, because its symbols come 1.8 times as often.

6 Figures
=========

The following table gives the grade's main figures beside those of
release 1.1.

==================================== ================== ==================
Figure                               8 lanes            4 lanes
==================================== ================== ==================
Symbol period                        80 cycles          144 cycles
Symbol rate at 137 MHz               1.71 Msym/s        0.95 Msym/s
Partition cells, synthesized         19,752             17,524
Top's own cells, synthesized         14,912             13,180
Cells placed, all levels             125,507            110,699
Partition die area                   1,415,733 um2      1,349,814 um2
Top die area                         7,444,392 um2      7,099,531 um2
Power, workload (top)                168.92 mW          92.77 mW
==================================== ================== ==================

7 Four-lane grade
=================

The four-lane grade was built again by ``make signoff`` from a clean clone
of commit ac36bf4, with an empty build folder, after every change of this
record that touches the build. It exited 0 after 1,737 s. Both levels gave
SIGNOFF PASS (30 and 31 checks, the record check within 2% at both), and
every own check passed. The GDS and routed netlists are byte for byte
those of release 1.1, by their SHA-256 sums (8fe9f258, 21500d5c, b1d3ad1c
and e9014a1c, first eight digits). The following table gives its main
figures.

============================== ============== ============================
Figure                         Partition      Top
============================== ============== ============================
Setup slack, sign-off          +0.323 ns      +0.985 ns
Hold slack, sign-off           +0.116 ns      +0.105 ns
Power, workload                19.17 mW       92.77 mW
Clock-path slew, worst                        0.224 ns
Flat timing, clk setup / hold                 +0.323 / +0.122 ns
Memory and clock-gate map                     213 IHP, 216 sky130 matched
============================== ============== ============================

8 Not checked
=============

The DRC density rules were not run and no metal fill was added, as at four
lanes. The die areas of the grade are not yet goals of its locked limits.
The hand-off set of the grade was not built, and ``signoff run --release``
was not run on it. The four-state netlist run of the grade used the
synthesized netlists, not the routed ones.
