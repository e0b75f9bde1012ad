..
   ==========================================================================
   route_r1.rst : global routing of the timing-driven placement
   ==========================================================================

======================================================
Run R1: global routing overflowed on horizontal layers
======================================================

Run R1 took the placement of run P6 through the new clock tree stage and into
global routing, with the flow of commit d920e8c except that placement was still
timing driven only. The clock tree stage met setup at SS on placement
parasitics (WNS 0.0 ps after 161 buffers and 155 resized cells) and repaired
hold at both corners with 2,806 buffers. Global routing did not converge. After
33 minutes it was still in extra iteration 19 of 50, and it was stopped.

A second run of the global router on the same database, with two iterations and
congestion allowed through, wrote the congestion report. Of the gcells with
overflow, the report lists its limit of 10,000 on horizontal layers (M2, M4,
M6) with a summed overflow of 108,353 tracks, and 97 on vertical layers with
4,470. Typical lines are:

.. code-block:: text

   violation type: Horizontal congestion
	comment: capacity:24 usage:47 overflow:23
	bbox = (146.4900, 81.5100) - (147.0600, 82.0800) on Layer -
   violation type: Horizontal congestion
	comment: capacity:23 usage:49 overflow:26
	bbox = (196.0800, 74.6700) - (196.6500, 75.2400) on Layer -

Summed by 25 x 20 um windows, the overflow lies over the north tile row and the
channel (x 50 to 200 um, y 60 to 120 um) and at the dispatch column. The macros
block M2 to M4, so that horizontal wires across the tile rows have M6 alone,
which also carries the horizontal straps of the grid. The core is 1.5 times
wider than tall and most of the data moves west to east, so horizontal demand
leads.

The fix that followed is routability-driven global placement. In run R2, on the
same floorplan, the placer's own estimate of routing overflow fell from 135.9 at
its first routability pass to 45.2 at its last, and placed timing stayed met. The figures before and after are given
in the following table.

=============================================== =========== ===========
Figure                                          R1          R2
=============================================== =========== ===========
Global placement mode                           timing      timing and
                                                            routability
Placer's routing overflow estimate              not made    45.2
Placed WNS at SS (ps)                           +1.5        +0.7
Hold buffers in the clock tree stage            2,806       2,475
Horizontal overflow, first report (tracks)      108,353     see R2
=============================================== =========== ===========

Nothing after global routing was run on this database.
