.. ===========================================================================
.. 2026-12-24_reliability_spread.rst
.. Reliability shifts of the testbench cases
.. ===========================================================================

==============================================
Run record: reliability shifts of the cases
==============================================

1 Runs
======

The reliability of a decision is min(255, margin >> rs). Most cases of the
main testbench ran at reliability shift 7 and four at shift 3, and a case
whose decisions read 255 shows an error in one branch's metrics only where
the error changes a symbol. The margins of every case were measured in the
reference model, with and without a metric error in one branch, and each
case's shift was chosen from them. Only the shift words of the cases changed.
The case generator was run again, and the main testbench, coverage and the
mutant check were run at both levels.

The commands in the working tree were::

    python3 tests/gen_cases.py
    signoff run signoff/mlse_top.toml --only bench -j 8 --out build/signoff/f3_bench
    signoff run signoff/mlse_top.toml --only coverage -j 8 --out build/signoff/f3_coverage_top
    signoff run signoff/mlse_branch.toml --only coverage -j 8 --out build/signoff/f3_coverage_branch
    signoff run signoff/mlse_top.toml --only mutants -j 8 --out build/signoff/f3_mutants_top
    signoff run signoff/mlse_branch.toml --only mutants -j 8 --out build/signoff/f3_mutants_branch

The testbench's reset runs were being changed in the working tree while these
ran, so the comparison of section 5 was run again on two fixed copies of the
tree outside the repository. The copies held the same RTL and testbench, one
with the case files before the change and one with the case files after it,
and ran the same commands with their own output folders. The testbench runs
and the partition's mutant check were repeated in both copies with the
testbench as it stood later in the working tree.

2 Method
========

A script outside the repository imports the reference model and the case
generator, and replaces the model's reliability function at run time so that
every decision keeps its full margin and its shift. The model's arithmetic
was not changed. The margin does not depend on the reliability shift, so one
run of the generator gives every case's reliabilities at any shift. With the
old shifts the recorded margins reproduce every committed decision file, and
with the new shifts every regenerated one, word for word.

A metric error in one branch r was modelled in three ways, each run once per
branch:

- Dropped contribution. Branch r's squared error is 0 in every transition,
  as if the partition's contribution were lost.
- Unrounded error. Branch r's squared error is formed from
  floor(e_I / 16) and floor(e_Q / 16), without the half-step rounding of
  section 2.3 of the specification. This moves a transition's squared error
  by about the error's size in sample steps.
- Bit 0 stuck at 0. Bit 0 of branch r's squared error reads 0.

The error enters the compare-select and the LMS update, so it changes the
survivors and the taps as well as the margins. The sensitivity of a case is
the fraction of its decisions whose 8-bit reliability differs from the
error-free run, decision by decision. A case with several candidate streams
(``fabric_b``, ``min_bv``, ``midrun_step``, ``midrun_rel``) is counted over
all its streams.

Each case takes the shift with the largest sum of the worst branch's
sensitivity to a dropped contribution and the worst branch's sensitivity to
an unrounded error. Where two shifts came within 0.1 of each other, the one
with fewer decisions at 255 was taken. A smaller shift resolves smaller
errors until the margins saturate, so the unrounded error favours shift 7 in
most cases, and the dropped contribution favours shift 9. The following
constraints were kept:

- ``core_a`` and ``core_b``, ``fe_a`` and ``fe_b``, and ``min_a`` and
  ``min_b1`` share all settings, because the testbench checks that the
  registers keep them through a reset. Each pair takes the shift that is
  best for the two together.
- ``min_bv`` takes the settings of ``min_b2``.
- ``sweep_a`` and ``sweep_b`` keep different shifts. No reset case takes 4,
  the reset value of RELSHIFT, so that a lost register write still shows.
- ``midrun_rel`` changed from 6 to 9, which changes all four bits of the
  field. It now changes from 8 to 7, which does the same. The generator's
  check that the candidate streams are distinct passed, and the testbench
  found the write at symbol 81 before and after.
- ``stress`` stays at 0 with its other extreme settings. It is the only case
  whose margins reach the saturation at shift 0. ``fade`` stays at 0, where
  its small margins are read.
- ``midrun_step`` takes 7 from the generator's mid-run function, which is
  also its best shift.

3 Shifts and spread
===================

The following table gives each case's shift, the percentage of its decisions
at 255 and at 0, and the 10th, 50th and 90th percentiles of its reliabilities,
before and after the change.

================= ====== ====== ========= ====== ====== ====== ====== =========== ===========
Case              Shift  Shift  Decisions At 255 At 255 At 0   At 0   p10/50/90   p10/50/90
                  before after            before after  before after  before      after
================= ====== ====== ========= ====== ====== ====== ====== =========== ===========
``workload``      7      7      370       17     17     0      0      74/169/255  74/169/255
``training``      5      9      204       80     0      15     16     0/255/255   0/208/250
``overflow``      7      7      276       1      1      0      0      70/134/189  70/134/189
``backpressure``  7      7      240       9      9      0      0      92/164/245  92/164/245
``core_a``        7      7      104       18     18     0      0      140/209/255 140/209/255
``core_b``        7      7      44        7      7      0      0      12/105/215  12/105/215
``fe_a``          7      8      104       78     8      0      0      212/255/255 106/156/191
``fe_b``          7      8      44        9      2      2      2      4/42/174    2/21/87
``fabric_a``      7      7      104       22     22     0      0      135/217/255 135/217/255
``fabric_b``      3      9      468       100    0      0      0      255/255/255 43/59/234
``min_a``         7      7      24        17     17     0      0      93/184/255  93/184/255
``min_b1``        7      7      16        12     12     0      0      8/56/255    8/56/255
``min_b2``        3      9      14        100    0      0      0      255/255/255 40/61/245
``min_bv``        3      9      612       97     0      0      1      255/255/255 12/52/236
``sweep_a``       3      8      6         100    0      0      0      255/255/255 40/108/135
``sweep_b``       6      7      6         83     17     0      0      147/255/255 73/215/255
``midrun_step``   7      7      944       19     19     0      0      22/174/255  22/174/255
``midrun_rel``    6 to 9 8 to 7 720       48     10     0      0      39/74/255   98/150/255
``midrun_depth``  7      7      88        23     23     0      0      107/215/255 107/215/255
``midrun_depth2`` 7      7      50        4      4      0      0      85/167/236  85/167/236
``frames``        7      9      96        52     0      0      0      161/255/255 40/64/240
``stress``        0      0      18        83     83     17     17     0/255/255   0/255/255
``fade``          0      0      120       0      0      1      1      7/102/150   7/102/150
================= ====== ====== ========= ====== ====== ====== ====== =========== ===========

At shift 7 most cases had 1% to 23% of their decisions at 255. The cases at
shift 3 read 255 in 97% to 100% of their decisions, and ``training`` (shift 5),
``fe_a`` and ``frames`` (shift 7) in 52% to 80%. Once the taps have converged,
a decision taken while its newest symbol is a training symbol has a margin
close to the training penalty of 131,068. In the cases with training
decisions, ``training``, ``stress``, ``fade``, ``fabric_b`` and ``min_bv``
aside, 136 of 156 such decisions had margins of 65,280 or more, which read
255 at any shift below 9. Section 4.4 of the specification now states this.
The cases in which preambles are a large part of the run (``training``,
``fabric_b``, ``min_b2``, ``min_bv``, ``frames``) therefore take 9. The 16% at
0 in ``training`` are ties of the first symbols after zero seeds, which no
shift changes.

4 Sensitivity
=============

The following table gives the percentage of decisions whose reliability
changes when branch 0, 1, 2 or 3 loses its contribution, in that order.

================= =============== ===============
Case              Before          After
================= =============== ===============
``workload``      89 89 88 88     89 89 88 88
``training``      20 20 20 20     100 100 100 100
``overflow``      100 100 100 99  100 100 100 99
``backpressure``  92 91 92 92     92 91 92 92
``core_a``        92 92 92 92     92 92 92 92
``core_b``        91 91 93 93     91 91 93 93
``fe_a``          71 69 87 68     92 92 92 92
``fe_b``          91 89 91 86     98 93 98 93
``fabric_a``      91 91 91 92     91 91 91 92
``fabric_b``      2 0 0 0         98 98 100 99
``min_a``         83 83 83 75     83 83 83 75
``min_b1``        56 69 88 88     56 69 88 88
``min_b2``        0 0 0 0         93 100 100 93
``min_bv``        6 5 10 9        97 96 98 97
``sweep_a``       17 0 0 0        100 100 100 100
``sweep_b``       83 33 17 50     100 100 100 100
``midrun_step``   90 88 90 88     90 88 90 88
``midrun_rel``    70 57 73 55     100 98 100 98
``midrun_depth``  85 86 86 84     85 86 86 84
``midrun_depth2`` 100 100 100 98  100 100 100 98
``frames``        75 69 75 68     97 96 99 94
``stress``        11 39 33 33     11 39 33 33
``fade``          97 98 98 99     97 98 98 99
================= =============== ===============

The following table gives the same figure for an unrounded squared error in
branch 0, 1, 2 or 3.

================= =============== ===============
Case              Before          After
================= =============== ===============
``workload``      52 57 49 48     52 57 49 48
``training``      3 1 2 3         16 15 17 12
``overflow``      67 67 54 64     67 67 54 64
``backpressure``  57 53 53 68     57 53 53 68
``core_a``        54 38 47 54     54 38 47 54
``core_b``        66 68 70 64     66 68 70 64
``fe_a``          18 12 15 17     50 43 43 46
``fe_b``          82 73 70 64     77 70 50 61
``fabric_a``      50 49 47 61     50 49 47 61
``fabric_b``      0 0 0 0         23 31 26 19
``min_a``         54 42 62 67     54 42 62 67
``min_b1``        44 31 75 56     44 31 75 56
``min_b2``        0 0 0 0         7 29 7 29
``min_bv``        3 2 3 3         30 25 26 33
``sweep_a``       0 0 0 0         67 33 50 50
``sweep_b``       17 17 17 17     50 67 67 33
``midrun_step``   61 52 53 58     61 52 53 58
``midrun_rel``    15 9 13 7       57 44 54 37
``midrun_depth``  55 56 57 48     55 56 57 48
``midrun_depth2`` 74 56 64 52     74 56 64 52
``frames``        30 32 33 29     18 19 23 15
``stress``        6 0 0 0         6 0 0 0
``fade``          92 94 98 97     92 94 98 97
================= =============== ===============

With bit 0 of one branch's squared error stuck at 0, no case other than
``fade`` changed a reliability in more than 2% of its decisions, before or
after. ``fade`` changed 60% to 83%, at shift 0 in both.

The change raised the sensitivity of the ten changed cases to a dropped
contribution to 92% or more in every branch, from 0% to 91% before. Their
sensitivity to an unrounded error rose in eight of them. It fell in
``frames`` (from 29% to 33% down to 15% to 23%) and in ``fe_b`` (from 64% to
82% down to 50% to 77%), where the shift went up to bring the preambles or
``fe_a`` into range.

5 Sign-off runs
===============

The following table gives the figures of the two fixed copies. The runs of
section 1 in the working tree gave the same figures.

========================= ============ ============ ============= =============
Figure                    Top, before  Top, after   Part., before Part., after
========================= ============ ============ ============= =============
Testbench runs passed     12 of 12     12 of 12     not run       not run
All modules, caught       26 of 30     26 of 30     29 of 30      29 of 30
Control logic, caught     18 of 20     18 of 20     16 of 20      16 of 20
Lines covered             931 of 931   931 of 931   376 of 376    376 of 376
Branches covered          318 of 318   318 of 318   100 of 100    100 of 100
========================= ============ ============ ============= =============

The counts of lines and branches are above those of the run record of the
mutants at both levels (900 and 301 at the top, 345 and 83 in the partition),
because the tap hold's slot checks were added to the RTL in between. Both
copies held them. The 12 runs took 7.3 s of simulation at the top before the
change and 7.2 s after it.

Both mutant draws were the same before and after. Every mutant caught
before was caught after, two of them at the top (14 and 19) by a hang in
place of a failure. The survivors are those of the mutants record, listed in
the following table. None of them lies in the metric path, and every drawn
mutant of the metric path was caught before the change as well.

===== ======= ======= =========================== ============================================
Level Number  Draw    Place                       Change
===== ======= ======= =========================== ============================================
top   2       all     mlse_config_cdc.sv:152      ``fabric_running`` stuck at 1 in the enable
                                                  of ``u_copy_gate``
top   9       all     mlse_clock_gate.sv:13       test enable inverted at ``u_acs.u_win_gate``
top   20      all     mlse_tap_hold.sv:158        ``u_branch3`` ``g_entry[18].stored`` never
                                                  reset
top   23      all     mlse_acs.sv:325             ``u_acs.second_valid`` never reset
top   96      control mlse_tap_store.sv:50        ``write_entry[5:0] == 63`` stuck at 0 in the
                                                  logic of ``u_branch3`` ``write_enable``
top   98      control mlse_tap_store.sv:86        ``u_branch0`` ``read_enable_q`` stuck at 1
part. 14      all     mlse_clock_gate.sv:13       test enable inverted at ``u_tap_hold``
                                                  ``g_group[2].u_gate``
part. 91      control mlse_tap_store.sv:86        ``read_enable_q`` never reset
part. 106     control mlse_branch.sv:96           tap store ``read_enable`` stuck at 1
part. 107     control mlse_lms.sv:267             ``u_lms.l2_valid`` never reset
part. 111     control mlse_branch.sv:55           ``seed_valid_q`` never reset
===== ======= ======= =========================== ============================================

The mutant report names one run that caught each mutant. For 29 mutants at
the top and 42 in the partition it named ``reset_fabric`` before the change
and ``reset_core`` after it. The order in which the check tries the runs was
not traced, so this says nothing about which runs catch which mutants.

To see that the new expected words are checked, the copy with the new cases
was run once with the shift word of ``frames`` set back to 7 and the new value
of ``midrun_rel`` set back to 9. The ``frames`` run failed with 96 errors and
the ``midrun`` run found no matching stream::

    ERROR 12384.450 ns: case frames decision 0: got db0 (symbol 0, reliability 182, mark 1), want 968 (symbol 0, reliability 45, mark 1)
    ERROR 279214.050 ns: midrun_rel: 0 candidate streams match; nearest lands at symbol 81 and differs at decision 41 (got 21e, want 7fe)

6 Weaknesses and what was not checked
=====================================

- No shift that keeps these margins in range resolves an error of one or two
  units. The margins of data decisions reach about 50,000, so a shift of 7
  to 9 is needed to keep most of them below 255. Only ``fade`` sees a stuck
  bit 0, at shift 0.
- The sensitivity to an unrounded error stays below half of the decisions in
  many cases (7% to 77% per branch after the change, ``stress`` and ``fade``
  aside). The figure counts single decisions, while a run fails on any one
  wrong decision.
- Six cases kept shift 7 with 17% to 23% of their decisions at 255
  (``workload``, ``core_a``, ``fabric_a``, ``min_a``, ``midrun_step``,
  ``midrun_depth``). At 8 they would lose a quarter to nearly half of their
  worst branch's sensitivity to an unrounded error, and at 9 more than half.
- ``stress`` keeps 83% at 255 and 17% at 0, and ``training`` 16% at 0.
- The errors were applied in the model, not in the RTL. The change kills no
  mutant of either draw, so its gain in the mutant check was not shown.
- A rerun of the partition's mutant check in the working tree stopped once,
  while the testbench was being changed, with ``with no mutant on, run
  test=reset_min of mlse_tb does not pass on the RTL as Yosys reads it`` and
  ``after the reset: STATUS.OVERFLOW is 1, want 0``. The testbench of that
  moment was not kept. With the testbench as it stood a few minutes later the
  same check passed in the working tree and in both copies. The change of
  ``min_b2`` and ``min_bv`` touches only reliability bits, which the overflow
  flag does not depend on.
- The shift field's top value of 15 is used by no case. Gate-level
  simulation was not run.
