.. ===========================================================================
.. 2026-12-23_mlse_branch_drc.rst
.. Well markers beside the memories and the row halo
.. ===========================================================================

==============================================
Run record: well markers beside the memories
==============================================

1 Run
=====

A whole sign-off of the routed partition of commit c3f2b4c passed LVS,
clocks, static drop, slack and the layout checks, and failed DRC with 182
markers of the kit's well rules. The markers lay in strips 1.09 um wide
along the left and right sides of the three tap memories, between the
memory's edge and the first standard cells of the rows.

The following table gives the markers by rule.

========= ======= ==============================================
Rule      Count   Rule text
========= ======= ==============================================
NW.b1     114     PWell width between NWell regions, 1.8 um
NBL.d     55      PWell width between nBuLay and NWell, 2.2 um
NBL.c     13      PWell width between nBuLay regions, 3.2 um
========= ======= ==============================================

2 Cause
=======

The floorplan cut the rows 1.0 um from each memory, so a cell's NWell
stood 1.09 um from the memory's edge once snapped to the sites. Sign-off
checks the kit's memories as black boxes, whose NWell and buried n-layer
it draws up to the macro's edge. The same well deck run on the streamed
GDS, with the memories' own layouts in place, found no marker, because
the memories' wells stop short of their edges. Sign-off's reading is the
one that counts.

3 Fix
=====

Rows now stop 4.0 um from a memory's sides at both levels (``row_halo``),
which keeps the cells' NWell beyond the widest of the three rules
(3.2 um) after snapping. The well tables of the kit's deck, run on the
partition's GDS of a trial with the new halo, found no marker. Both levels
were rebuilt from the floorplan.

The following table gives the partition before and after the change.

=========================== ================= =================
Figure                      Halo 1.0 um       Halo 4.0 um
=========================== ================= =================
Setup WNS, slow, extracted  +0.220 ns         +0.463 ns
Hold WNS, fast, extracted   +0.130 ns         +0.123 ns
Setup, sign-off             +0.036 ns         +0.337 ns
Hold, sign-off              +0.127 ns         +0.132 ns
Hold buffers, routed repair 572               428
Wire length                 1,343,604 um      1,295,162 um
Design area                 709,117 um2       706,985 um2
Router markers, antennas    0, 0              0, 0
DRC markers, sign-off       182               0
=========================== ================= =================

The gain in setup comes from a new draw of the placement, not from the
halo itself.

4 Unchecked
===========

Sign-off's DRC of the rebuilt partition passed in 542 s, without the
density rules. The top's DRC was not run. The other two failures of the
whole sign-off are outside the layout. The structure check found
``test_mode`` unread in the partition with no allowance, and the record
check found no sign-off row for the partition.
