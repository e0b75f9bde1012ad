..
   ==========================================================================
   route_r2.rst : first full pass to sign-off, with routing stopped
   ==========================================================================

===================================================================
Run R2: global routing at 80% usage, detailed routing out of memory
===================================================================

Run R2 is the first pass from the trial netlist towards GDS. It used the flow of
commit d920e8c up to the clock tree (routability-driven placement, SRAM clock
pins on leaf buffers of their own, LVT clock tree), on 4 and 8 threads with the
same result. The stages after the tree were run by hand in a private build, as
listed in the following table, because the congestion that R1 had shown made
the stock settings of each stage impractical.

============== =============================================================
Stage          How it was run
============== =============================================================
Placement      ``flow/stages/place.tcl`` of d920e8c
Clock tree     ``flow/stages/cts.tcl`` and ``flow/mrt/clock.tcl`` of d920e8c
Global route   The global router alone with the layers and adjustment of
               ``flow/stages/global_route.tcl`` (two extra passes, congestion
               allowed), without the stage's reports
Macro patch    The 16 macros that sat 12 or 24 nm off the 48 nm M4 track
               pitch were moved down onto it, with their M4 to M5 grid vias
Detailed route ``flow/stages/detail_route.tcl`` of de533c9 (first pass only)
============== =============================================================

Placement met timing (worst slack +0.7 ps at SS) with 117,985 cells at 57.4%
utilization. After the tree, setup at SS read -106.5 ps and was repaired to 0.0
ps with 184 buffers, and hold was repaired at both corners with 2,475 buffers,
which left 121,981 cells at 58.5%.

Global routing took 37 minutes and ended with congestion. The router's last
table is:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              903216        906052          100.31%            22 /  2 / 226340
   M3             1204064        929424           77.19%             2 / 19 / 51900
   M4              929511        886862           95.41%            23 /  2 / 197806
   M5              984021        627792           63.80%             2 / 12 / 28431
   M6              709254        663135           93.50%            18 /  2 / 134538
   M7              716350        330991           46.21%             2 /  9 / 20052
   Total          5446416       4344256           79.76%            69 / 46 / 659067
   [INFO GRT-0018] Total wirelength: 3049811 um

The horizontal layers (M2, M4, M6) are full, while the vertical ones are at 46%
to 77%. The macros block M2 to M4 over a fifth of the core, so that only M6
crosses the tile rows horizontally, and most of the data moves west to east
across a core that is 1.5 times wider than tall. The picture shows the first
10,000 gcells of each direction in the router's report, over the cells.

.. image:: route_r2_congestion.png
   :width: 600

The first detailed route stopped at once with DRT-0255 on the pins of the
context macros of tile column 0:

.. code-block:: text

   Failed to find a path between pin tracker.memory\[0\].context_ram.rows/rd_out[31] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net tracker.bank_context\[31\] in worker of routeBox ( 31920 119700 ) ( 35910 123690 ).

The macro pins are drawn on the M4 track pattern relative to the macro's origin,
so the macro must sit on a multiple of the 48 nm track pitch. The floorplan
snapped the macros to the row height only, which left the context macros of the
north row 12 nm off the pitch and every macro of the south row 12 or 24 nm off.
The patch above moved them, and the floorplan now places them on the pitch
(commit f572890). With the patch, detailed routing ran without that error, but
its first pass reached 30% after 33.5 minutes with 552,479 violations and 31 GB
of memory, and the kernel then stopped it for lack of memory. No detailed route
exists yet.

The sign-off was run on the global-routed database with fill, and on a GDS
streamed from its DEF, so that every check that does not need wires could give
its verdict (``signoff run signoff/mrt.toml -j 4``, 36 minutes). The fill,
netlist and GDS came from ``finish.tcl`` and ``gds.sh`` of commit f765792, with
the check for routed nets and the extraction left out. The results are given in
the following table.

=========== ======================================================================
Result      Checks
=========== ======================================================================
Passed      lock, design, bench, coverage, mutants, size, goals, gatesim (every
            run on the synthesized and the final netlist), equiv and rtl (with
            scan_en at 0), placement, macros, grid, drc (cells and fill only, 94
            of 468 windows)
Failed      structure: ack_event[79] is constant and 69 input bits are unread,
            all as the interface specification defines them, and not yet listed
Failed      crossings: 83 crossings of the APB bridge had no entry
Failed      routing and lvs: 116,322 nets open, since nothing is detail routed
Not run     sdc, constrained, exceptions, corners, parasitics, slack, clocks,
            electrical, power, ir: extraction found no routed net
Not run     record: no runs/signoff.csv
=========== ======================================================================

The gate-level runs of the testbench pass on the final netlist, with the clock
tree and 2,475 hold buffers. The crossings and the unread and constant ports
were then listed in ``signoff/mrt.toml`` with their reasons, and both checks
passed in a run of the two alone on the same database (``--only
structure,crossings``). The project's scripts gave the
following results on the same netlist. The scan shift simulation passed on all
eight chains (12,504 flops, chain lengths 1,773 to 1,774 and 87, 366 s of
simulation). The four-state reset simulation passed with no unknown control
output in its seven phases. The views stage wrote the LEF abstract and the SS
timing model, with placement parasitics in place of the SPEF.

The figures before and after are given in the following table.

============================================ =========== =========== ===========
Figure                                       R1          R2          Note
============================================ =========== =========== ===========
Placed worst slack at SS (ps)                +1.5        +0.7        .
Cells after the clock tree                   122,379     121,981     .
Hold buffers in the clock tree stage         2,806       2,475       .
Global routing total overflow (tracks)       not ended   659,067     two passes
Global routing usage                         .           79.8%       .
Global wire length (um)                      .           3,049,811   .
Detailed routing violations                  .           552,479     at 30% of
                                                                     pass 0
============================================ =========== =========== ===========

The picture of the cells after global routing shows why the wiring is long. The
sprayer (31,500 cells) has settled in the southwest, over the south tiles of
columns 0 and 1, and not in its east column. The update pipelines sit between
the tile rows, away from the macros that they read. The tile plan of the
specification is not enforced by the placer, and the earlier attempt to hold
the sprayer east by a region made timing worse (run P2). The design also has
more than twice its planned instance count. Both point to a smaller design and
placement regions as the next work, ahead of any further routing.

.. image:: route_r2.png
   :width: 600

Not run on this database: detailed routing to the end, the ECO, extraction, the
sign-off's timing, clock and electrical checks, the power and IR checks on
routed wires, and the project's clock script on routed parasitics.
