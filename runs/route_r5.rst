..
   ==========================================================================
   route_r5.rst : make signoff on the tall outline, stopped in detailed route
   ==========================================================================

===========================================================
Run R5: the tall outline through global routing, stopped in
detailed routing
===========================================================

Run R5 is ``make signoff MRT_THREADS=8 THREADS=8`` in a clean clone of commit
2f0ed60 (plan T: outline 1.5 times taller than wide, update pipelines stacked
in rows, each pipeline's two bank tiles side by side). Commit ffbf0e4, which
only limits detailed routing to one pass, was pulled into the clone before the
second detailed-routing attempt. The run was stopped at 80% of the first
detailed-routing pass, when the machine was shut down; no routed database was
kept. Its figures come from the stage logs and reports, read before the stop.

Stage times and results
=======================

================= ======== ==================================================
Stage             Time     Result
================= ======== ==================================================
Synthesis         171 s    as in P6
Floorplan         97 s     core 166.698 x 250.290 um
Placement         585 s    114,530 cells, worst setup slack +0.6 ps,
                           418 SLVT cells
Clock tree        536 s    1,740 hold buffers, 117,590 cells, 56.6%
                           utilization, setup WNS 0.0 ps; cells 96.5% LVT,
                           2.2% RVT, 1.2% SLVT
Global routing    552 s    172,617 tracks of overflow at 61.4% usage,
                           2.29 m of wire
Detailed routing  stopped  first attempt: pass 0 complete at 70 min with
                           535,234 violations, peak 44.9 GB, then killed
                           in pass 1; second attempt (one pass only): 80%
                           at 46.9 min, 40.9 GB, when the machine stopped
================= ======== ==================================================

Global routing by layer (usage): M2 66.4%, M3 66.8%, M4 68.5%, M5 54.0%, M6
71.7%, M7 36.6%. Against run R3 (659,337 tracks at 80.2%), the tall outline cut
the overflow by 74%.

Timing on global-routing parasitics
===================================

The global routing stage reports, at SS in func mode:

.. code-block:: text

   setup WNS   -466.1 ps   (update pipeline 1, w_clear -> overflow_table.entry_valid[0],
                            input slews up to 485 ps)
   setup TNS   -208.3 ns
   hold        -98.4 ps
   setup skew  166.9 ps
   max slew    7,295 violations

The flow has no repair after global routing, so the slew misses of the long
nets to the overflow table stand as placed.

Congestion
==========

.. image:: route_r5_congestion.png
   :width: 400

The congestion map of the global-routed database shows one hot band and one
hotspot. The band lies over the wall that column 0's window macros and
column 1's context macros form back to back, about 25 um wide and the full
height of the tile rows: only M5 to M7 pass over it, so every east-west net of
the pipelines and of the overflow table crowds those layers there. The hotspot
lies at the centre of row 2.

.. image:: route_r5.png
   :width: 400

The layout picture colours the cells by unit as in the README.

Signoff on the placement
========================

``signoff run signoff/mrt.toml --early build/mrt/3_place.odb`` passed
placement, constrained, exceptions and sdc. The project's ``check_all.sh``
passed on the placement (floorplan, scan, and its bad-input case).

What the run shows
==================

* The outline and tile arrangement of plan T route with a quarter of the
  overflow of plan R3, but 172,617 tracks remain, and detailed routing's first
  pass fills 45 GB of the machine's 47.
* The long nets between the update pipelines and the overflow table carry the
  worst setup path and the slew misses; a repair after global routing would
  reach them.
