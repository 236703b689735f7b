.. ===========================================================================
.. 2026-12-23_mlse_top_electrical.rst
.. Port buffers and memory clock slew after the rebuild
.. ===========================================================================

===================================================
Run record: port buffers and memory clock slew
===================================================

1 Run
=====

Both levels were rebuilt from the floorplan with the wider row halo (see
the record of the well markers) at commit fc1ad5e. The partial sign-off
of the top then failed its electrical check, and a look at the memories'
clock pins of both levels found slews above the clock limit. Both were
mended in the flow and the levels rebuilt at commit 1056d77.

2 Port buffers
==============

The electrical check wants a buffer alone at each port that switches.

::

    fail port_buffers: 27 ports meet logic with no buffer or pad between:
         ahb_wdata[0], ahb_wdata[10], ahb_wdata[11], ahb_wdata[12], ...

    ahb_wdata[0]: rebuffer1447/A (sg13g2_buf_4), _09160_/D (sg13g2_nor4_1)

The placement stage had given every port its buffer. The setup repair
after the clock tree then hung logic straight on 78 port nets beside the
port's buffer, and global routing raised that to 95. The first build of
the top had met the check by chance. Each port net that holds one buffer,
antenna diodes aside, and that buffer are now kept out of the repairs
(``keep_port_buffers``) from placement on. They are freed while diodes
are placed and while the router cures antennas, since a first try without
that left 5 antenna violations on port nets (``scan_in[25]`` among them),
which the final stage caught. After the change only ``test_mode`` and
``scan_en`` meet logic directly, and both are constant in every mode.

3 Memory clock slew
===================

A memory branch was cut off as soon as its clock arrived late enough. On
the rebuilt layouts some branches ended with the buffer at the clock port
alone, which drove 0.7 to 1.4 mm of wire into the memory's clock pins.

The following table gives the slews at the memories' clock pins at the
typical corner, against the clock limit of 150 ps.

=================== ======================== ========================
Level               Port buffer alone        Buffer beside memory
=================== ======================== ========================
mlse_branch         207 to 241 ps (4 pins)   28 to 39 ps
mlse_top            219 to 248 ps (3 pins)   24 to 31 ps
=================== ======================== ========================

Every branch now keeps its port buffer and at least one buffer beside the
memory, in the tree stage and in the routed repair, which also places new
stages beside the memory.

4 Results
=========

The following table gives the top before and after both changes, on
extracted wires.

=========================== ================= =================
Figure                      fc1ad5e           1056d77
=========================== ================= =================
Setup WNS, slow             +0.914 ns         +0.928 ns
Hold WNS, fast              +0.075 ns         +0.090 ns
Ports meeting logic         27 (sign-off)     2, constant
Memory clock slew, typ      up to 248 ps      up to 31 ps
Hold buffers, routed repair 774               569
Design area                 6,467,034 um2     6,460,711 um2
=========================== ================= =================

5 Unchecked
===========

The write side of the sample buffer (fe_clk) now leads its registers by
0.13 to 0.26 ns only, because its tree is 0.55 ns deep and the branch
has two stages. Hold repair covers its write data.
