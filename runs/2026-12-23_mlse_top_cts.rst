.. ===========================================================================
.. 2026-12-23_mlse_top_cts.rst
.. Clock trees of the top and the fabric reset's bound
.. ===========================================================================

==========================================
Run record: clock trees of the top level
==========================================

1 Run
=====

The top was placed again at commit 22159e1, with the partitions' views
written from their routed layout and the sample word registered ahead of
the sample buffer, and given its clock trees (``make mlse_top-cts``). The
three clocks have trees of their own. The partitions' clock pins count
with the insertion delay that their views state, and the six memories get
branches of their own as in the partition. Timing is on placement
estimates with propagated clocks, at the slow and fast corners together.

2 Trees
=======

The following table gives the trees.

======= ======== ========= ========= =========================
Clock   Sinks    Buffers   Depth     Latency, slow, estimated
======= ======== ========= ========= =========================
clk     4,742    968       4 to 15   0.63 to 2.02 ns
fe_clk  151      29        3 to 5    0.54 to 0.55 ns
hclk    430      127       7 to 9    1.23 to 1.25 ns
======= ======== ========= ========= =========================

The spread of clk is the partitions' own tree. Their clock pins are
reached at about 0.63 ns, so that their registers, 1.3 ns further in, meet
the top's own registers at about 1.95 ns. The memories on clk got 6 to 8
stages. The sample buffer's write side on fe_clk got one stage each, which
already arrives 0.24 to 0.47 ns late against a tree of 0.55 ns, so those
three memories lead their registers by 0.1 to 0.3 ns only.

3 Fabric reset
==============

After the trees, setup failed on the two core synchronizers of hresetn.

::

    hresetn -> u_config_cdc.u_fabric_reset_sync.stage[0]/D   -0.614 ns
    hresetn -> u_fabric_sync.stage[0]/D                      -0.501 ns

    5.000    6.291 v input external delay
    0.331    6.622 v rebuffer4653/X (sg13g2_buf_8)
    ...      7.585 v u_config_cdc.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D
    7.300    6.971   max_delay, less 0.329 setup

The crossing from hclk to clk is bounded by one core cycle with clock
latency ignored, and hresetn came under it with its AHB-Lite input delay
of 5.0 ns. Behind the tree that delay counts from the mean hclk arrival
(1.29 ns), which left 0.68 ns for a wire from the north edge to the band,
about 2 mm here and at least 0.74 mm wherever the synchronizers stand. At
placement, with ideal clocks, the same path had +0.329 ns.

The bound serves the register set, whose data must not trail its toggle.
hresetn needs a bound only against the toggles that it clears, which
change at the next hclk edge at the earliest and pass three stages against
its two. The constraints now bound hresetn into the core by one fabric
cycle (10.0 ns) from the port, with the reason beside the line.

The following table gives the top before and after the change.

=================== ================= =================
Figure              Core bound        Fabric bound
=================== ================= =================
Setup WNS           -0.615 ns         +0.748 ns (clk)
Setup TNS           -1.12 ns          0
Hold WNS            +0.10 ns          +0.10 ns
Hold buffers        167               366
Design area         6,456,594 um2     6,470,300 um2
=================== ================= =================

4 Unchecked
===========

No flat timing across the levels was run. The bound was not checked
against the crossings check of sign-off.
