..
   ==========================================================================
   route_r9.rst : detailed routing of plan e1 of run G1
   ==========================================================================

==================================================
Run R9: detailed routing after the new adjustments
==================================================

Run R9 routed plan e1 of run G1 in detail: run R8's repaired placement and
cells (111,892), routed globally again with the layer adjustments of commit
419fc34 and 20 passes, with no overflow (``route_g1.rst``). It ran
``flow/stages/detail_route.tcl`` of commit 2c24a34 (up to 21 passes) on 12
threads, in a clean clone, with nothing else on the machine after the first
pass.

1. Passes
=========

The passes are given in the following table, against run R8's first pass on
its own global route (0.25 on every layer, 1,532 tracks of overflow, 8
threads).

==== ========== ======= ========= ============================================
Pass Violations Time    Peak      Note
==== ========== ======= ========= ============================================
0    73,936     28 min  42.8 GB   run R8: 106,006 in 53 min (8 threads)
1    29,620     43 min  47.8 GB   about 0.7 GB in swap
2    29,501     40 min  47.8 GB
3    6,280      34 min  47.8 GB
4    3,936      26 min  47.8 GB
5    2,674      25 min  47.8 GB   marker report written (every fifth pass)
6    .          .       .         stopped at 25 min
==== ========== ======= ========= ============================================

The first pass left 28% fewer violations than run R8's and took 28 minutes,
half of run R8's on 1.5 times the threads. M2 held 35,928 of them (R8:
56,271). After pass 5 the violations by type and layer were as in the
following lines.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2674.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    105      0     69      0      5      0      4      0
   EOL                  0     99      0     87      0     50      0     22      0      5      0      1
   Metal Spacing        8     68      0    230      0     75      0     44      0     14      0      2
   Recheck              0      5      0      6      0      1      0      0      0      0      0      0
   Short                0    216     27    203      3    108      5     33      0     13      2      2
   eolKeepOut           0    414      0    297      0    316      0    105      0     27      0      3
   [INFO DRT-0267] cpu time = 01:59:33, elapsed time = 00:25:03, memory = 40934.57 (MB), peak = 47775.39 (MB)

The route was stopped during pass 6, 3 hours 23 minutes in. Passes 4 and 5
took 25 minutes each for a third and a quarter fewer violations, and the
router used under five of its twelve threads on them (CPU time 2 hours for 25
minutes): at that rate the remaining 15 passes would have ended after the
session, with no database written before. No routed database of run R9
exists; the markers of pass 5 are the result.

2. Where the violations stand
=============================

.. image:: route_r9_markers.png
   :width: 400

The picture shows run R9's placement with each marker of pass 5 widened to 1
um (orange). 2,495 of the 2,674 markers lie in three clusters, each 10 to 15
um wide, against the edges of the placement's dense columns; most of the
rest lie along the same east edge (x 120 to 130 um, y 80 to 120 um). The
centre band and the north, where global routing had overflowed before, are
clean.

- West, x 36 to 50 um, y 30 to 125 um (914 markers): the sprayer's path tables,
  with the roots of their gated clocks. 328 markers name a net of the
  sprayer's ``table_clk`` or ``credit_clk`` trees, 230 of them a root net
  (``clknet_0_sprayer.path[N].table_clk``), which the tree builder gives a
  double-spacing rule.
- East, x 120 to 136 um, y 120 to 155 um (1,274 markers): update
  pipeline 2, at the east edge of the centre band.
- East, x 120 to 136 um, y 55 to 85 um (307 markers): the overflow
  table's cells at the same edge.

The cells stand at 55 to 65% of the rows' area in the columns beside the band
(x 32 to 60 um and 124 to 136 um) and at 28 to 33% inside it, as the following
table of run R8's placement (4 um strips, y 40 to 230 um, macros excluded;
``floorplan_f4_density.py`` in this folder) shows. The band's blockage at 50% density gives the global placer a target of
0.62 x 0.5 = 31% there, so the cells it keeps out stand at the full target
density beside it. The clusters lie in these columns, but not all of the
columns hold markers (x 48 to 60 um has few at 62 to 64%), so density alone
does not decide it; the gated clock roots and the pipelines' crossing nets
come on top.

============= ====== ====== ====== ====== ====== ====== ====== ====== ======
x (um)        32     36     40     44     48     52     56     60     64
============= ====== ====== ====== ====== ====== ====== ====== ====== ======
Cell area     55.0%  61.5%  63.0%  62.9%  64.5%  61.9%  61.4%  44.1%  32.2%
============= ====== ====== ====== ====== ====== ====== ====== ====== ======

============= ====== ====== ====== ====== ====== ====== ====== ====== ======
x (um)        100    104    108    112    116    120    124    128    132
============= ====== ====== ====== ====== ====== ====== ====== ====== ======
Cell area     28.7%  28.8%  31.1%  30.0%  29.4%  28.4%  50.8%  55.5%  63.0%
============= ====== ====== ====== ====== ====== ====== ====== ====== ======

3. Next
=======

The density beside the band, the roots of the sprayer's gated clocks and the
pipelines' nets at the band's east edge are the causes to take down, judged at
placement and global routing and then by the route itself, at about 3.5 hours
to pass 5 on this machine. Run F4 (``floorplan_f4.rst``) tried four placement
plans against the density; the legalizer's padding of one site is taken, and
a lower density beside the band is not, since it moves the overflow back over
the band.
