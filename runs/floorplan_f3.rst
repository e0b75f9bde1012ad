..
   ==========================================================================
   floorplan_f3.rst : centre band of the field held at half density
   ==========================================================================

==================================================
Run F3: the centre of the field at half density
==================================================

Run R7 ended global routing with 17,381 tracks of overflow in a band about 25
um wide down the centre line of the field (``route_r7.rst``). Run F3 traced
that overflow to its nets and compared ways of spreading it, each by global
routing of the placed block as in run F2 (``flow/stages/place.tcl`` and then
``flow/stages/route_estimate.tcl``, M2 to M7, adjustment 0.25, two extra
passes). Every plan started from run R7's floorplan database (commit 120cd06,
the same netlist and macros as plan Q4) and ran on 4 threads in a folder of its
own. Timing is on global-route parasitics with ideal clocks.

1. Cause
========

Each net that the router listed in an overflowing gcell of run R7 was traced to
the unit of its driver, with each cell given the unit of the nearest named
flop along its nets (the colouring of the layout pictures). The overflow table
drove 80,258 of the 248,499 net entries, the most of any unit, and nets from
the table to the table alone were 24,884 of them. The next were the four
pipelines (22,267 to 39,768 each), mostly their lookups of the table. Only 7%
of the entries were nets wider than 80 um, so the band is local wiring of the
densest logic, not traffic that passes through. The table's state (8 entries
of 86 bits) is read by the M, U and W stages of every pipeline, and each map
bit takes the release and update masks of all four, so that logic is a
crossbar between the west and east pipelines (13,000 to 14,000 cells take the
table's colour in the pictures). Its
traffic runs east to west, and the horizontal layers carried 13,173 of the
17,381 tracks of overflow, while M7 was 21% used.

Plan Q4's global placement (run R7's log) saw little of it: the placer's own
estimate counted 402 overflowing tiles (0.3%), and its routability mode
inflated 10.9 um2 of cells, 0.07% of the cell area, before it gave up.

2. Plans
========

The plans and their results are given in the following table. Q4 is run F2's
last plan, which run R7 took.

==== ================================================== ======= ===== ====== ======== ========
Plan Change from Q4                                     Cells   Wire  Usage  Overflow WNS (ps)
                                                        placed  (m)
==== ================================================== ======= ===== ====== ======== ========
Q4   Run R7's placement (run F2)                        100,221 1.68  44.3%  33,046   -107.0
Q7   Two sites of padding each side on the 10,782 cells 100,221 1.68  44.4%  33,478   -173.7
     of the table
Q8   Global placement's routability mode on the global  .       .     .      .        .
     router (``-routability_use_grt``)
Q9   Band x 78 to 106 um, full height, at 40% density   103,024 1.87  50.4%  13,112   -170.7
Q10  Block x 62 to 124 um, y 70 to 200 um, at 50%       102,701 1.86  50.0%  22,826   -93.5
Q11  Band x 72 to 112 um, full height, at 50%           103,416 1.90  51.3%  11,892   -149.6
Q12  Band x 66 to 120 um, full height, at 45%           105,279 2.09  57.1%  5,866    -157.8
Q13  Band x 62 to 125 um, full height, at 50%           105,785 2.09  57.1%  2,276    -113.3
Q14  Band of Q13 ending at y = 200 um                   104,817 2.17  59.0%  19,532   -123.2
==== ================================================== ======= ===== ====== ======== ========

Coordinates are those of the die. Each band or block is a placement blockage
with a maximum density that global placement honours and that is destroyed
before the first legalization. Q7's padding reached only detailed placement:
global placement ignores the padding of single instances, so its log equals
Q4's line for line, and legalization alone moved cells by 0.3 um on average.
Q8 stopped with a floating-point exception in the detailed placer
(``dpl::Opendp::pointOffMacro``), called by the timing-driven repair inside
global placement at its tenth routability pass.

With the band at 40% (Q9), the table split into a west and an east half, and
the overflow moved to the east edge of the band (x 100 to 120 um), as the
picture below shows. A block over the centre alone (Q10) left the crowd north
and south of it. A band wide enough to take the crowd (Q13) stretched the table
north to south through the middle of the field, so that its wiring and the
lookups of the pipelines use the vertical layers as well, and the overflow
fell to a fifteenth of Q4's. Its total negative slack fell from -79.7 ns (Q7)
to -8.7 ns.

.. image:: floorplan_f3_q9_congestion.png
   :width: 400

Plan Q13 with cells coloured by unit, and its congestion map below. What is
left of the overflow lies in short vertical streaks in the north of the field
and at the east column's middle gap.

.. image:: floorplan_f3.png
   :width: 400

.. image:: floorplan_f3_congestion.png
   :width: 400

Plan Q14 was run after run R8 and its review (design review, N10), which
proposed ending the band below the north band to give the ack merge its rows.
The crowd then formed north of the band's end, over M2 and M4 (9,366 and
6,431 tracks), and the overflow rose eightfold, so the band keeps the full
height.

3. Result
=========

Plan Q13 was taken (commit fa961da). Its cost is wire (2.09 m against 1.68 m,
+24%) and 5,564 cells of repair buffers (+5.6%), with utilization at 54.2%
after placement. The units no longer keep the quadrants of specification
section 9.2, which follows run R8's placement. Run R8, synthesized again and
placed on 8 threads, gave the same placement as Q13 (its DEF differs only in
the names of a few synthesized cells). Q13 is not a proof that
detailed routing converges. Its remaining overflow (769 tracks on M2, 889 on
M4) is judged again after the tree in run R8.
