..
   ==========================================================================
   place_p6.rst : placement with the swap after legalization
   ==========================================================================

=================================================
Run P6: placed timing met at SS
=================================================

Run P6 is the flow of commit d70da8c, made from a clean clone with ``make place
early checks`` on 8 threads (synthesis 168 s, floorplan 92 s, placement 498
s). The RTL is that of run P5, and the only change is the threshold swap moved
after legalization. Everything up to legalization repeats P5 exactly. The
tool's lines are:

.. code-block:: text

   final | 2 | 151 | 378 | 0 | 10 | +0.1% | 0.008 | -35070.0 | 0.0 | 0 | tracker.update\[3\].pipeline.result_event\[95\]_reg/D
   threshold swap pass 0: 212 cells, SLVT 392 of 118091, worst slack 1.5
   threshold swap pass 1: 0 cells, SLVT 392 of 118091, worst slack 1.5
   wns max 0.0
   worst slack max 1.5
   tns max 0.0

.. image:: place_p6.png
   :width: 600

The figures before and after are given in the following table.

============================== ========= =========
Figure                         P5        P6
============================== ========= =========
WNS (ps)                       -6.1      +1.5
TNS (ns)                       -0.03     0.0
Failing endpoints              14        0
Hold slack (ps)                +8.1      +6.1
SLVT share of cells            0.2%      0.3%
Slew violations                23        23
============================== ========= =========

The sign-off's early run passed on this database (sdc 21 of 21, constrained 19
of 19, exceptions 3 of 3, taps 2 of 2), and so did the project's checks
(withdrawn shape, Vt mix at 0.3% SLVT, floorplan and scan targets with eight
chains). Timing here rests on placement parasitics and ideal clocks. The 23
slew violations are on long nets that the electrical repair left. The clock
tree, routing and the sign-off corners have not been run, so these figures only
show that the trial netlist meets the placement goal.
