..
   ==========================================================================
   floorplan_f1.rst : tile plan and routing demand on the placed block
   ==========================================================================

=============================================
Run F1: tile plans judged at global routing
=============================================

Runs R2 and R3 left about 660,000 tracks of overflow at global routing, with
M2, M4 and M6 full and the vertical layers half used. Run F1 looked for the
cause in the placed database of run R3 and then compared tile plans by global
routing of the placed block, without the tree. Each plan was built by ``make
place MRT_THREADS=4`` from a fresh clone of commit d9b0508 with the change
applied, and routed by ``global_route -congestion_iterations 2
-allow_congestion`` on M2 to M7 with the flow's adjustment of 0.25 on 2 threads
(two minutes a plan). The netlist is the same in every plan.

1. Cause
========

The half-perimeter wire length of R3's placement is 1.78 m, of which 1.39 m is
horizontal. Nets longer than 30 um carry 80% of the horizontal length. Traced
back through buffers to the driving flop, most of it runs inside one update
pipeline (40 to 52 mm each), from the overflow table to the four pipelines (95
mm) and from the dispatch to the pipelines and bank queues. Pipeline p serves
banks p and p + 4, which stood in one tile column in both rows, so each
pipeline was stretched across the channel and along it towards the shared table.

2. Plans
========

The plans and their results are given in the following table. Cells are the
placed instances, and overflow and usage are the global router's totals.

==== =============================================== ======= ========= ====== =========
Plan Change from run R3's floorplan                  Cells   Wire (m)  Usage  Overflow
==== =============================================== ======= ========= ====== =========
R3   None (bank b in column b mod 4, density 0.62)   118,883 2.65      73.7%  583,244
C    Placement density 0.52                          122,365 2.81      78.3%  556,488
A    Tile rows against the north and south edges     119,624 2.78      77.3%  633,844
B    As A, density 0.52                              123,384 2.84      79.5%  642,088
E    As A, each pipeline's two tiles side by side    117,761 2.75      76.4%  579,115
F    Each pipeline's two tiles side by side          117,776 2.59      71.7%  452,613
G    As F, sprayer held in an east region of 25%     .       .         .      .
T    As F, outline 1.5 times taller than wide, the   114,530 2.14      59.1%  175,092
     four pipelines stacked in rows
==== =============================================== ======= ========= ====== =========

Plan F cuts the overflow by 22% and was taken into the flow first (commit
f1c0a11). Rows at the edges make it worse, because the logic then forms one
band whose wires all run east to west. A lower density adds buffers and wire.
In plan G the sprayer's group (24,375 cells found from its flops through the
logic that feeds only them) was held in an east region, and detailed placement
failed (DPL-0036), as in run P3.

Plan T turns the outline, which the requirements give as a rectangle of about
1.5:1 without an orientation. The pins keep their edges, so the west and east
edges are now the long ones. The four pipelines are stacked with the overflow
table between them, and the wires that ran east to west now share the vertical
layers. The overflow falls by 61% against plan F and by 70% against R3's
floorplan, the wire by 17%, and M2, M4 and M6 are 65 to 72% used. Plan T
replaces plan F in the flow.

The router's settings were also tried on R3's placement. An adjustment of 0.1
on every layer gave 360,541 tracks, and 0.3 on M2 with 0.15 above gave 374,423
on plan F. Both only move the shortfall to detailed routing, so the adjustment
stays at 0.25. M6 straps at twice the pitch gave 558,842. No setting tried
brings the overflow near zero, so the demand itself must fall.

3. Open
=======

The placer does not keep to the regions of the plan. In plans F and T it puts
the sprayer (24,400 cells with its logic) in the west part of the core, next to
the feedback pins, and packs the tracker into the rest. Plan T still overflows
by 175,092 tracks, so the demand must fall further, in the tracker's wiring
or its cell count.
