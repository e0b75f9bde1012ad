..
   ==========================================================================
   place_p1.rst : first placement at four update pipelines
   ==========================================================================

=====================================
Run P1: placement at commit ab6d7ec
=====================================

The flow ran from synthesis to placement on 8 threads (``make place``):
synthesis 151 s, floorplan 96 s, placement 737 s. The floorplan gives a core
of 242.2 x 161.7 um at 52.3% starting utilization, and placement ends at 59.6%
after repair. The layout is shown in ``place_p1.png`` (cells coloured by unit,
macro pin edges black).

.. image:: place_p1.png
   :width: 600

The tool's lines at the end of the setup repair and in the reports are:

.. code-block:: text

   final | 12 | 2327 | 381 | 8 | 118 | +0.2% | -273.661 | -309371.2 | -520978.4 | 3491 | tracker.overflow_table.entry_map\[418\]_reg/D
   wns max -274.5
   tns max -522870.8
   cells                          120350
   utilization                      59.6 %

The violating endpoints fall into the groups in the following table (worst
slack of each group, from ``report_checks -format end``).

==================================================== ========= =========
Group                                                Worst(ps) Endpoints
==================================================== ========= =========
U loop: ``u_complete``, ``u_base_index``, ``w_base`` -274.5    70
Overflow table update from U (``entry_map``)         -271.9    512
Sprayer pick to grant register                       -271.2    16
W stage release, population count and SACK rotate    -269.8    279
Merge queue in dispatch (``merge_word``)             -253.3    256
Sprayer feedback weight update                       -245.4    512
Sprayer credit and reload                            -231.2    512
M stage classification (``u_received``, ``u_below``) -217.3    16
64-bit counters, ripple increment                    -124.5    80
==================================================== ========= =========

The paths are 22 to 28 cells deep, with placement buffers of 30 to 120 ps on
the long wires. The U loop starts at the previous U's ``u_previous_fresh`` and
runs through the state rules, the class correction, the run search and the
completion compare. The counter paths are a chain of 15 OR3 gates, which the
mapping left as a ripple. The layout shows the sprayer in the southwest,
drawn there by its wide register buses to the control strip and by the
feedback pins on the west edge, about 200 um from its tx pins on the east
edge.

Two faults outside timing were found. The floorplan check failed its
utilization target on the placed database (59.1%), because it measured the
placed cells against the starting target, and now reads the floorplan
database. The electrical report lists 11,500 slew violations on the SE pins,
because the repair passes over ``scan_en``, which the functional SDC holds at
0. Hold slack is +1.3 ps at this stage.

The RTL changes that follow from this run are made per unit, and the next run
is judged against the groups above.
