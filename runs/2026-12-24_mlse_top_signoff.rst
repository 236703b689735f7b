.. ===========================================================================
.. 2026-12-24_mlse_top_signoff.rst
.. Whole sign-off of the top level
.. ===========================================================================

=================================
Run record: sign-off of the top
=================================

1 Runs
======

The first whole run of ``mlse_top`` was started on the layout of commit
c3f2b4c and stopped during its DRC, because the layout was rebuilt under
it. Before that it had failed three checks. The second run, on the layout
of commit 7c236b3 and after the partition had passed its own sign-off,
passed every check.

2 First run
===========

The report gave these lines before the run was stopped::

    fail unlisted/func: 9 crossings with no [[crossing]] entry: u_sample_buffer.written_gray[8] (fe_clk) to u_sample_buffer.u_write_pointer_sync.stage[0][8] (clk)
    fail port_buffers: 27 ports meet logic with no buffer or pad between: ahb_wdata[0], ...
    error inside/mlse_branch: nothing shows that this macro is clean

The sample word is registered ahead of the memories since commit 1b7abc6,
and the Gray pointer that crosses to the core is now the one taken after
the write, so the crossing list names it. Setup repair after the clock
tree had hung logic on 27 port nets beside their port buffers, and port
nets that hold one buffer are now kept out of the repairs. The partition's
DRC and LVS had not yet passed, which its second sign-off run settled.

3 Second run
============

The second run gave SIGNOFF PASS with 30 checks passed and frozen, rebuilt,
faults and record not applicable. It took 16 min 22 s on 12 cores, of which
the DRC deck took 979 s. Its figures were recorded in runs/signoff.csv.

The following table gives its main figures.

====================== ===========================
Figure                 Value
====================== ===========================
Setup slack            +0.752 ns
Hold slack             +0.108 ns
Synthesized cells      13,177 (own, with views)
Cell area              481,150 um2
Die                    3786.72 x 1878.66 um
Power (workload)       93.08 mW
Static drop            0.38%
Wire length            2,272,830 um
Symbol period          144 cycles at 4 lanes
====================== ===========================

4 Unchecked
===========

The static drop was computed with the supplies fed over every top strap,
since the chip's bump or pad positions are not known at this level. The
figure is therefore a lower bound. The DRC deck ran without density.
