.. ===========================================================================
.. 2026-12-24_edge_fed_drop_trace.rst
.. Partition power behind the top's two edge-fed drops
.. ===========================================================================

======================================================
Run record: partition power in the top's edge-fed drop
======================================================

1 Cause
=======

``make edge-ir`` gave 0.51% (6.16 mV on ``VSS``) at the top in the working
build before release 1.1, and 0.52% (6.25 mV) in the clean build of the
release, on layouts with the same SHA-256 sums. The difference is the power
of the four partition copies. The top's power check counts each copy of
``mlse_branch`` at the power of the partition's whole sign-off run, and it
looks for that run only as ``mlse_branch/report.json`` in the folder beside
its own output folder, with the verdict PASS. The rule puts the top's run in
``build/signoff/mlse_top_edge``, so it takes ``build/signoff/mlse_branch``
when a whole run lies there. Without one, each copy counts at 0 mW, and the
check still passes with only this note::

    note: the power of mlse_branch is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Taken without the partitions, the top dissipates 16.11 mW and gives 0.51%
with 6.16 mV, to the last digit of the working build's figure, so no usable
whole run of the partition lay there when that build ran. In the clean
build ``make signoff`` had written the partition's whole run before
``make edge-ir``, so each copy counted at 19.16 mW, the top at 92.77 mW,
and the drop was 0.52%. The whole top run of the eight-lane grade shows the same
lookup in its levels check::

    /var/cache/mlse/build/lanes8/signoff/mlse_branch/report.json says PASS

The drop moves by only 0.09 mV because the worst point, at
``clk_memory_4_0_9210`` (1886.58, 1100.29) in the channel between the
partitions, is loaded by the top's own cells. The partitions' current raises
the drop at their own supply pins from 0.02 mV to 1.97 mV on ``VSS``, which
the channel sees only in part.

The right figure for a build made by ``make signoff`` is 0.52%, with each
copy at the power of the partition's whole run, as the edge configuration
states. The 0.51% leaves out 76.7 mW of partition current.

2 Runs
======

Every run was ``signoff run CONFIG --only power,ir -j 2`` with its own
output folder under /var/cache/mlse/h_edge, one at a time, with at least
12 GB of memory free at its start. The partition runs br4_u_branch0,
br4_u_branch2, br8_u_branch0 and br8_u_branch2 gave ``-D instance``, and
sib4/mlse_branch ran ``--only power`` on ``signoff/mlse_branch.toml``. The
layouts were those of the build (partition GDS 8fe9f258 at four lanes,
partition DEF 85f47172 at eight). Each pair of runs below differs in one
input. The following table gives the top's runs.

============================ ===== ================================== ========== ===================
Run                          Lanes Partition power taken by the top   Top power  Worst drop
============================ ===== ================================== ========== ===================
top4_noreport                4     none beside the output folder      16.11 mW   0.513%, 6.16 mV VSS
top4_leftover                4     as above, into a folder holding    16.11 mW   0.513%, 6.16 mV VSS
                                   top4_mw's files
sib4/mlse_top_edge           4     beside a power-only partition run  16.11 mW   0.513%, 6.16 mV VSS
                                   (verdict PARTIAL), not taken
top4_mw                      4     ``macro_mw`` of 19.1646 mW         92.77 mW   0.521%, 6.25 mV VSS
top8_noreport                8     none                               25.36 mW   0.755%, 9.06 mV VDD
top8_report                  8     whole run in build/lanes8/signoff, 25.36 mW   0.755%, 9.06 mV VDD
                                   not beside the output folder
sib8/mlse_top_lanes8_edge    8     beside a copy of that whole run    168.92 mW  0.773%, 9.27 mV VDD
sib8/top8_mw                 8     beside that copy, and ``macro_mw`` 168.92 mW  0.773%, 9.27 mV VDD
                                   of 35.8896 mW
top8_fixed                   8     ``macro_mw`` from the generator    168.92 mW  0.773%, 9.27 mV VDD
============================ ===== ================================== ========== ===================

top4_noreport and top4_leftover wrote byte-identical ``power/instances.tsv``
and ``ir/*.csv`` files, so the workload's activity and files left in the
output folder do not move the figure. The ``ir/*.tcl`` scripts of
top8_noreport and sib8/mlse_top_lanes8_edge differ only in the power of
``u_branch0`` to ``u_branch3`` (0 against 0.0359 W), so the feed points,
layout and resistances are the same. sib8/top8_mw shows that ``macro_mw``
replaces the whole run's power and is not added to it. The runs of
top4_mw and sib8/top8_mw used a configuration in the run folder that
includes the edge configuration's three files and sets ``macro_mw``. The
copy beside sib8/mlse_top_lanes8_edge held the whole run's ``report.json``
and ``power`` folder.

The feed points were generated again from the final DEFs of both grades
into a scratch folder, and equal the files in signoff/ point for point. The
generator sorts the points, and the DEFs use 1000 units to the micron, so
three decimals are exact. Their order and rounding were therefore not run
as separate cases.

3 Fix
=====

``scripts/feed_points.py`` now takes ``--block-report``, the
``report.json`` of the partition's whole sign-off run. It stops unless the
report is of ``mlse_branch``, says PASS with no check left out, and was made
on the same partition DEF (by its SHA-256 in the report's inputs). It writes
the run's ``power_mw`` as ``macro_mw.mlse_branch`` into the top's sources
file, so the top's figure no longer depends on where its output folder
lies. The partition's sources files come out unchanged. On bad inputs it
gave::

    feed_points: build/signoff/mlse_branch/report.json: No such file or directory; the partition's whole sign-off must run first
    feed_points: /var/cache/mlse/h_edge/sib4/mlse_branch/report.json: verdict PARTIAL, but only a whole run that passed gives the partition's power
    feed_points: build/lanes8/signoff/mlse_branch/report.json: not made on build/mlse_branch/final/final.def as it is now
    feed_points: /var/cache/mlse/h_edge/top8_report/report.json: a report of mlse_top, not of mlse_branch

Each exited 1 and wrote no file. The eight-lane sources were generated
again from build/lanes8/signoff/mlse_branch/report.json, which adds
``macro_mw.mlse_branch = 35.88963192378367`` to the top's file, and
top8_fixed on that file wrote ``ir/*.voltage.csv`` files byte-identical to
those of sib8/mlse_top_lanes8_edge. The edge-ir rule must give the
generator ``--block-report $(EDGE_BUILD)/signoff/mlse_branch/report.json``.
Until it does, ``make edge-ir`` stops at the generator with a missing
argument.

4 Figures
=========

The following table gives the edge-fed drop of each level, with each
partition copy at the power of the partition's whole run. The partition's
figures do not depend on this cause.

============================= =================== =================== ==============================
Level                         Four lanes          Eight lanes         Runs
============================= =================== =================== ==============================
mlse_branch, u_branch0 and 1  0.094%, 1.12 mV VDD 0.087%, 1.04 mV VDD br4_u_branch0, br8_u_branch0
mlse_branch, u_branch2 and 3  0.094%, 1.13 mV VDD 0.087%, 1.05 mV VDD br4_u_branch2, br8_u_branch2
mlse_top                      0.521%, 6.25 mV VSS 0.773%, 9.27 mV VDD top4_mw, top8_fixed
mlse_top, partitions at 0 mW  0.513%, 6.16 mV VSS 0.755%, 9.06 mV VDD top4_noreport, top8_noreport
============================= =================== =================== ==============================

The last row is not a sign-off figure and is given for comparison only.
The partition runs dissipated 19.16 mW (four lanes) and 35.89 mW (eight
lanes). The worst rails of the two levels add up to 0.61% at four lanes and
0.86% at eight, against 1.5% a level. The worst items of the tops' reports
read::

    drop/VSS: 0.52083 % (at most 1.5), 6.25 mV at clk_memory_4_0_9210 (1886.58, 1100.29)
    drop/VDD: 0.77283 % (at most 1.5), 9.27 mV at hold11565 (1815.81, 770.952)

5 Not checked
=============

No whole sign-off run was made. The build held no whole run of the
four-lane partition, so its sources files were not generated again, and the
top's file in signoff/ still lacks ``macro_mw``. Its 0.52% here comes from
top4_mw, whose partition power is that of a power-only run (19.1646 mW),
not of a whole run, and was not made by the generator. A partition report
with the verdict OPEN, and a whole run of another layout beside the top's
output folder, were not tried with the top's power check. The generator
refuses both.
