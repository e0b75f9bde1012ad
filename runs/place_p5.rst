..
   ==========================================================================
   place_p5.rst : placement after the RTL timing changes
   ==========================================================================

==================================================
Run P5: RTL pipelined for the placed paths of P1
==================================================

The groups of run P1 were taken back to the RTL, one unit at a time, and each
change was checked by the bench (latency 7 cycles, 1,062.7 M/s sustained, 531.3
M/s in one bank, unchanged). The main changes are:

- Update pipeline: compares as greater and equal trees, the class compares made
  against sequence blocks that R steps down, the forward selects registered a
  stage early, the overflow maps for the release taken in U, and completion
  checked beside the run search instead of after it.
- Overflow table: the rank of each free entry kept one-hot from the registered
  state, so a request from U only selects, and each entry decodes its writes in
  parallel.
- Dispatch: the merge request from W registered with its bank match and drop
  check, and the issued word picked from registered state.
- Sprayer: the next pick prepared from the table for both outcomes of the
  current request, so the entropy mux and the credits start from registers, and
  each path computes its own feedback result.
- Registers: each 32-bit counter split into two halves with a registered carry,
  which an APB read adds back.

The run used the flow of commit 07a8bc3 on the RTL of commit b5afc9b, on 8
threads: synthesis 207 s, floorplan 91 s, placement 486 s. The tool's lines
are:

.. code-block:: text

   cells                           93841
   cells 13080.7 um2, macros 8587.4 um2, core 250.020 x 166.860 um
   0* | ... | -170.634 | -49307.7 | ... | tracker.update\[2\].pipeline.result_event\[96\]_reg/D
   final | 2 | 151 | 378 | 0 | 10 | +0.1% | 0.008 | -35070.0 | 0.0 | 0 | tracker.update\[3\].pipeline.result_event\[95\]_reg/D
   wns max -6.1
   tns max -33.2

The repair met timing (+0.008 ps), and legalization then left 14 endpoints up
to 6.1 ps short, all in the update pipelines. The threshold swap had run before
legalization and found nothing to do, so it was moved after it. On this
database the moved swap took 212 cells to SLVT and gave +1.5 ps (an OpenROAD
session outside the flow, not a flow run). The figures before and after are
given in the following table.

============================== ========= =========
Figure                         P4        P5
============================== ========= =========
WNS (ps)                       -168.7    -6.1
TNS (ns)                       -206.1    -0.03
Failing endpoints              2,280     14
Hold slack (ps)                +1.4      +8.1
Synthesized cells              86,809    93,841
Placed cells                   120,752   118,067
SLVT share of cells            16.2%     0.2%
Starting utilization           52.3%     52.4%
Slew violations                11        23
============================== ========= =========

The core grew to 250.0 x 166.9 um with the cells. The sign-off's early run and
the project's checks (withdrawn shape, Vt mix, floorplan and scan targets)
passed on this database, and the bench passed on its RTL. The mutants group,
run on this RTL with the testbench of commit c076313, failed at 83.3% (25 of
30 caught, limit 85%): the sprayer now has a copy of its feedback and credit
logic for each path, and the testbench exercised only some paths.
