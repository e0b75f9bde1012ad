..
   ==========================================================================
   place_p2.rst : sprayer region in the east column
   ==========================================================================

=========================================
Runs P2 and P3: a region for the sprayer
=========================================

Run P1 placed the sprayer in the southwest, 200 um from its tx pins. Runs P2
and P3 tried a placement region that holds it in the east column, widened to
27.4 um so that the sprayer's 2,437 um2 of cells fill 55% of it. Flat
synthesis keeps hierarchical names on flops only, so the sprayer's other cells
were found by a breadth-first search from all flops along their nets. Both runs
started from the synthesized netlist of run P1 on 4 threads.

In P2 the region was created without a group, and the placer did not read it:

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: Top-level
   wns max -281.7

In P3 the cells were put in a group of the region. Global placement then held
the sprayer in the column (``Initialize Region: sprayer``, 18,166 instances,
4,431 um2), but timing became worse and detailed placement failed:

.. code-block:: text

   0* | ... | -866.506 | -596759.2 | ... | sprayer.path\[18\].credit\[7\]_reg/D
   final | ... | -382.779 | -445280.9 | ... | sprayer.grant_stage.out_data\[62\]_reg/D
   [ERROR DPL-0036] Detailed placement failed.

The following table compares the sprayer's groups.

====================================== ======= =======
Group                                  P1 (ps) P3 (ps)
====================================== ======= =======
Worst slack before setup repair        -457.0  -866.5
Worst slack after setup repair         -273.7  -382.8
====================================== ======= =======

The region is a column 162 um high, so the pick and reload, which gather
from all 64 path entries in one cycle, spread over the full height, where in P1
the sprayer formed a compact block. The 37 cells that failed legalization were
buffers added by the repair (``place28625`` and others). The region was
dropped, and the grant path is left to the RTL, where the pick result can be
registered before the long wire to the east edge.
