.. ===========================================================================
.. interface.rst
.. Ports, registers and transfer rules
.. ===========================================================================

==========================================
MLSE Detector: Ports, Registers and Rules
==========================================

1 Top-level ports
=================

The ports of ``mlse_top`` are listed in the following table by interface and
edge. Budgets count from the mean clock arrival at the registers.

================= ===== ====== ========= ============================================= ==================
Port              Dir   Width  Clock     Function                                      Budget
================= ===== ====== ========= ============================================= ==================
clk               in    1      -         core clock, north                             -
rst_n             in    1      -         core reset, active low, north                 asynchronous
fe_clk            in    1      -         front-end clock, west                         -
fe_rst_n          in    1      -         front-end reset, active low, west             asynchronous
hclk              in    1      -         fabric clock, north                           -
hresetn           in    1      hclk      fabric reset, released synchronously, north   input 5.0 ns
smp_valid         in    1      fe_clk    a sample word is offered                      input 7.3 ns
smp_data          in    84     fe_clk    sample word, section 2                        input 7.3 ns
dec_valid         out   1      clk       a decision is offered                         output 4.75 ns
dec_ready         in    1      clk       the sink takes the decision                   input 4.75 ns
dec_data          out   12     clk       decision, section 3                           output 4.75 ns
ahb_sel           in    1      hclk      HSEL                                          input 5.0 ns
ahb_addr          in    8      hclk      HADDR[7:0]                                    input 5.0 ns
ahb_trans         in    2      hclk      HTRANS                                        input 5.0 ns
ahb_write         in    1      hclk      HWRITE                                        input 5.0 ns
ahb_size          in    3      hclk      HSIZE                                         input 5.0 ns
ahb_wdata         in    32     hclk      HWDATA                                        input 5.0 ns
ahb_ready         in    1      hclk      HREADY                                        input 5.0 ns
ahb_readyout      out   1      hclk      HREADYOUT                                     output 5.0 ns
ahb_rdata         out   32     hclk      HRDATA                                        output 5.0 ns
ahb_resp          out   1      hclk      HRESP                                         output 5.0 ns
scan_en           in    1      -         scan shift enable, west                       -
test_mode         in    1      -         test mode, west                               -
scan_in           in    48     -         scan chain inputs, west                       -
scan_out          out   48     -         scan chain outputs, east                      -
================= ===== ====== ========= ============================================= ==================

Samples enter on the west edge, decisions leave on the east edge and the
AHB-Lite port sits on the north edge. The slave ignores HBURST and HPROT, so
those pins are left out. Scan chains 8r to 8r+7 pass through partition r, and
chains 32 to 47 are the top's own.

2 Sample port
=============

A sample word is taken at each rising edge of ``fe_clk`` at which
``smp_valid`` is 1, the write side is out of reset and sees the core out of
reset through its synchronizer, and the buffer is not full. That
synchronizer starts at "running" when the front-end reset releases. So a
word offered at the first two ``fe_clk`` edges after ``rst_n`` falls is
handled as if the core were running, and a full buffer then drops it and
sets the overflow flag. When ``rst_n`` rises before the first edge at which
the write side takes words after its own reset (the third ``fe_clk`` edge
after ``fe_rst_n`` rises, or the first in test mode), words are taken from
that edge. The port has no ready signal. A word offered while the buffer is
full is dropped and sets the overflow flag. The word's fields are
given in the following table. Branch r is 0 to 3.

================= ==================== ======================================
Bits              Field                Format
================= ==================== ======================================
20r+9 .. 20r      branch r, I          signed, 10 bits
20r+19 .. 20r+10  branch r, Q          signed, 10 bits
82 .. 80          known symbol         0 to 7, read only while training
83                training flag        1 for a training symbol
================= ==================== ======================================

The buffer holds 256 words. The front-end reset synchronizer releases at the
second rising edge of ``fe_clk`` after ``fe_rst_n`` rises, and the first word
taken is the one offered at the third edge. The core's reset reaches the
write side through a two-stage synchronizer, so after a core reset alone the
first word is taken at the third ``fe_clk`` edge after ``rst_n`` rises. The
read side stays empty for 8 ``clk`` cycles after the core's synchronizer
releases, so that a front end released shortly before the core cannot be
read while its pointers settle.

3 Decision port
===============

A decision is transferred at each rising edge of ``clk`` at which both
``dec_valid`` and ``dec_ready`` are 1. ``dec_valid`` and ``dec_data`` come
straight from flip-flops. ``dec_ready`` may change in any cycle, and a
decision stays on the port until it is taken. The fields are given in the
following table.

========= =============== ==============================================
Bits      Field           Meaning
========= =============== ==============================================
2 .. 0    symbol          decided symbol x[m]
10 .. 3   reliability     min(255, margin >> reliability shift)
11        frame mark      first training symbol of a preamble
========= =============== ==============================================

Decisions leave in symbol order, one per symbol m = 0, 1, ... after a start,
each after symbol m + D has been processed.

4 AHB-Lite registers
====================

The slave decodes ``ahb_addr[7:2]``. Every transfer is taken as a word
transfer, whatever ``ahb_size`` says, and always ends with an OKAY response.
Reads of unmapped addresses return 0, and writes to them are ignored. Bits
outside the listed fields are not stored and read 0. The registers are
listed in the following table.

======== ========== ====== ============ ============================================
Address  Name       Access Reset        Fields
======== ========== ====== ============ ============================================
0x00     CTRL       RW     0x0          [0] RUN, [1] LOAD (write 1 to start; reads 0)
0x04     STEP       RW     0x6          [3:0] step shift mu
0x08     DEPTH      RW     0x20         [6:0] traceback depth D
0x0C     RELSHIFT   RW     0x4          [3:0] reliability shift
0x10     STATUS     R/W1C  0x0          [0] OVERFLOW (write 1 to clear), [1] BUSY
0x40     SEED0      RW     0x0          branch 0, tap 0: {Q[15:0], I[15:0]}
0x44     SEED1      RW     0x0          branch 0, tap 1
...      ...        ...    ...          ...
0x6C     SEED11     RW     0x0          seed word 3r + k is branch r, tap k
======== ========== ====== ============ ============================================

A write to DEPTH whose 32-bit value is below 8 stores 8, and one above 64
stores 64. CTRL.RUN lets the
detector start symbols. A write of 1 to CTRL.LOAD requests a start, which
loads the seed words, clears the path metrics and takes DEPTH. The start
takes DEPTH and all twelve seed words from one register set: the core holds
its copy of the set from the first cycle of the seed load to the last
(199 ``clk`` cycles), and a set that arrives meanwhile waits in its
transfer until the load has ended. The detector starts no symbol before its
first start after a reset.

Registers CTRL, STEP, DEPTH, RELSHIFT and SEED0 to SEED11 form the register
set that is sent to the core. A write to any of them starts a transfer of the
whole set, during which STATUS.BUSY reads 1. A write to one of them while a
transfer is pending is held in its data phase with ``ahb_readyout`` low until
the transfer completes, and then written. Reads, and writes to STATUS, are
never held. STATUS.BUSY reads 1 from the cycle after such a write's data
phase until the set has reached the core, and reads 0 again at most 5
``hclk`` and 4 ``clk`` cycles after that data phase, or at most 5 ``hclk``
and 203 ``clk`` cycles when the set arrives during a seed load. BUSY also
reads 1 while the set sent after the release of ``rst_n`` or ``hresetn`` is
in transfer. While the core is in reset no transfer is pending, so writes
are not held and BUSY reads 0, and a start requested then is carried by the
set sent after the release. A start whose transfer is cut by a core reset
is lost and must be requested again. A start whose write's data phase ends
at the first or second ``hclk`` edge after ``rst_n`` falls may be carried
or lost. An earlier one is lost, and a later one is carried. The register
set reaches the core in order, so two writes to one register are applied
in the order of their data phases.

5 Partition interface
=====================

The ports of ``mlse_branch`` are listed in the following table. All of them
are registered on both sides. An edge is a rising edge of ``clk``.

=============== ===== ============ ==============================================
Port            Dir   Width        Function
=============== ===== ============ ==============================================
clk             in    1            core clock
rst_n           in    1            core reset, synchronized by the top
scan_en         in    1            scan shift enable
test_mode       in    1            test mode
scan_in         in    8            scan chain inputs
scan_out        out   8            scan chain outputs
cmd_valid       in    1            an issue
cmd_state       in    6            predecessor 8a + b
cmd_slice       in    1            transition slice s (0 at 8 lanes)
cmd_page        in    1            read page, n mod 2
cmd_sample      in    20           the branch's sample {Q, I}
cmd_step        in    4            step shift mu of the symbol
contrib_valid   out   1            squared errors of an issue
contrib_data    out   16 * LANES   lane l: squared error of c = s * LANES + l
win_valid       in    1            a group's winners
win_group       in    3            the group g
win_select      in    24           bits 3c+2 .. 3c: b* of successor (c, g)
seed_valid      in    1            a seed word
seed_tap        in    2            tap k
seed_data       in    32           {Q, I}
=============== ===== ============ ==============================================

The partition keeps the following timing.

- An issue captured at edge T reads the predecessor's taps with the address
  at edge T+1, and its squared errors load the ``contrib`` output register at
  edge T+5.
- Within a symbol the issues of a group are consecutive and in the order of
  b, then s. The page, sample and step shift of a group are those of its
  first issue.
- Winners captured at edge W are written to the successors (c, g) of page
  (page + 1) mod 2 at edges W+5+c, c = 0..7. The winners of a group are
  captured after all its issues, and no later than 11 edges after the
  capture of its last issue, because the hold buffer keeps three groups.
- A seed word captured at edge S is written to tap memory k at the 64 states
  of page 0 at edges S+2 to S+65. The top sends no issue and no other seed
  word before edge S+66.

6 Conflicts and order
=====================

The following table gives the outcome wherever requests can meet on one
address or resource.

==================================== ==========================================
Case                                 Outcome
==================================== ==========================================
tap read and write of one entry      never in one cycle: the schedule puts the
                                     write first (specification, section 3.3)
                                     and the RTL asserts it
path-metric read and write           the same, on the two banks
survivor write and traceback read    the write goes first and the read waits
                                     one cycle
sample written and read in one cycle the word is read only once its Gray
                                     pointer has passed the synchronizer
AHB write during a pending transfer  held with wait states until the transfer
                                     completes, then written
CTRL.LOAD while symbols run          the start waits for the symbol in
                                     progress to complete
register set during a seed load      waits in its transfer, with BUSY at 1,
                                     until the load has ended, so a start
                                     uses one whole set
CTRL.RUN and CTRL.LOAD in one write  the seed load comes first, and the new
                                     run begins with the first waiting word
register write and symbol start      the whole set is applied at one symbol's
                                     first issue, never within a symbol
overflow and W1C of STATUS in one    the flag stays set
cycle
==================================== ==========================================
