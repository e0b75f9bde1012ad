..
   ==========================================================================
   route_r13.rst : make signoff of run G3's flow from a clean clone
   ==========================================================================

=====================================================
Run R13: make signoff from a clean clone (fa24bc7)
=====================================================

Run R13 is ``make signoff`` of commit fa24bc7, whose flow is that of commit
51df3da (run G3, ``route_g3.rst``), from a clean clone with an empty build
folder, 8 threads and an empty ``HOME``. It rebuilt run G3's stages with the
same figures (placed cells 108,133, 110,418 after global routing, 1,099,259 um
of global routes, setup +0.8 ps at SS on them), so the stitching along the
clock tree and the repair on global routes are reproduced from committed
files. CI ran beside its first stages.

1. Stage times and memory
=========================

================================= ============ ==========================
Stage                             Time (s)     Peak (tool's report)
================================= ============ ==========================
Platform, synthesis, floorplan    1, 129, 83   .
Placement                         591          .
Clock tree                        971          .
Global routing and its repair     431          .
Detailed routing, passes 0 to 5   3,343        37.7 GB
ECO on extracted parasitics       336          .
ECO's detailed route, 20 passes   3,562        36.9 GB
Final stage (fill, extraction)    290          .
GDS                               28           .
================================= ============ ==========================

2. Detailed routing
===================

The routing stage's six passes left 39,138, 8,112, 6,927, 215, 17 and 9
violations (run R11 on the band plan: 1,737 after pass 5, and run R6 535,234
after its one pass). Pass 0 found mostly end-of-line keep-out and spacing
conflicts on M2 and M3, as in every earlier run, and no region held a cluster
of them after pass 3.

3. Timing on the routed database
================================

Extracted from the routing stage's database (``5_3_eco_extracted.spef``) and
read at every scene, before the ECO:

========== =========== ========== ============= ==========
Scene      Setup (ps)  TNS (ps)   Hold (ps)     Hold TNS
========== =========== ========== ============= ==========
func SS    +27.6       0          -37.9         -37.9
func FF    +239.7      0          -9.7          -17.9
shift SS   +706.5      0          -37.9         -37.9
shift FF   +822.0      0          -9.7          -17.9
========== =========== ========== ============= ==========

No pin broke a slew or capacitance limit. The hold miss at SS is the scan
input ``scan_in[1]`` to the first flop of chain 1
(``sprayer.path[16].entropy[13]_reg``), whose clock arrives about 300 ps after
the port's zero minimum input delay. The ECO stage made no electrical or
setup move and added 73 cells in its hold repair (81 endpoints within the 10
ps margin; the tool's summary names one buffer), and routed the 146 nets they
touched again from the global routes.

The ECO's route of the whole block from the global routes left 38,467,
8,161, 6,797, 206, 14 and 14 violations after passes 0 to 5, and 8 from pass
6 to pass 20 (12 after pass 13). The 8 are one M4 spacing violation in each
bank, between the wire to the high window macro's lowest pin (``rd_out[0]``,
48 nm above the macro's bottom edge, net ``window_ram.data_high[0]``) and the
low window macro that abuts it (x = 31.006 um in the west column and 139.968
um in the east, at the boundary between the two macros of each pair). The
router cannot reach that pin without them; commit 83f5748 leaves one row of
space between the two macros of a pair.

The final stage placed 554,096 fillers (110,491 cells without them) and reads,
on its own extraction:

.. code-block:: text

   func_slow     setup     24.7 ps, total        0.0 ps  hold     22.5 ps, total        0.0 ps
   func_fast     setup    237.4 ps, total        0.0 ps  hold      2.7 ps, total        0.0 ps
   shift_slow    setup    706.1 ps, total        0.0 ps  hold     22.5 ps, total        0.0 ps
   shift_fast    setup    821.8 ps, total        0.0 ps  hold      2.7 ps, total        0.0 ps
   max slew 0 pins, max capacitance 0 pins

4. Clock tree on routed parasitics
==================================

``scripts/check_clock_tree.sh`` on the routing stage's database and its
extraction, with the SRAM clock pins among the sinks:

============================ ========== ========== =======
Figure                       SS         FF         Limit
============================ ========== ========== =======
Insertion delay              348.0 ps   232.4 ps   350 ps
Skew                         80.3 ps    49.5 ps    80 ps
Port register offset         16.1 ps    13.4 ps    30 ps
============================ ========== ========== =======

Skew at SS misses its limit by 0.3 ps. On the final database and its own
extraction (``make clock_tree`` of ``make final_checks``) the script reads
348.9 ps of insertion, 81.6 ps of skew and 16.6 ps of port register offset at
SS, and 231.4 ps, 48.6 ps and 14.0 ps at FF. The latest sinks are the sprayer's
credit flops behind their clock gates (``sprayer.path[5].credit``,
``sprayer.path[13].credit``, 348.0 ps against a mean of 289.2 ps); the
earliest flops arrive at 267.7 ps. Run R11's routed tree read 417.2 ps and
154.7 ps at SS.

5. Sign-off
===========

The sign-off ran every check on the final database (3,805 s for all but the
routing check, 4,016 s in all). Its verdict line reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 20 passed; failed: drc, lvs, slack, clocks; open: routing, electrical, goals, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

DRC, LVS, slack and clocks failed only on their rows in ``signoff/pending``,
under which nothing failed any more (the tool asks for such rows to be
removed); every other item of the four passed. The rows were removed with
this record. What stays open is in the following table.

============ ================================================================
Check        Run R13
============ ================================================================
routing      open: 8 M4 spacing violations, one per bank at the high window
             macro's lowest pin (section 2); no open, no short, no net above
             M7
electrical   open: 20 ports meet logic with no buffer between them
             (``ack_ready``, ``fb_valid``, ``presetn``, ``rst_n``,
             ``rx_desc[43]`` and 15 more); slew and capacitance pass at every
             scene (worst 304.1 ps against 320 ps, 14.0 fF against 23.04 fF)
goals        open: one merge in each round of 64 arrivals in one bank, 523.3
             M/s against 531 (an estimate on the SRAM models)
record       open: no ``runs/signoff.csv`` yet
============ ================================================================

The checks that passed, with their figures:

============ ================================================================
Check        Run R13
============ ================================================================
slack        setup +24.7 ps at SS, +186.3 ps at TT, +238.6 ps at FF in func;
             hold +22.5, +14.4 and +2.7 ps; shift +706.1 ps setup at SS;
             no recovery, removal, gating or pulse-width miss
clocks       clock slew at TT 55.8 ps (limit 60); port register skew 15.6 ps
             at SS (limit 47.05), 0 of 401 registers over; clock latency
             270.3 ps and skew 76.1 ps at SS as sign-off counts them
             (registers only)
drc          no judged marker on 94 of the 468 windows (258 rules; 40,352
             markers in 15 rules that stock blocks break too, not judged);
             the GDS holds every wire, via, pin and cell of the database
lvs          0 shorts, 0 of 107,704 nets open, every port labelled on its pin
             (ASAP7 has no LVS deck: the metal was traced to the cells' pins)
power, ir    139.5 mW at TT on the workload; static drop 1.89% on VDD and
             2.55% on VSS (limit 3%), estimates on the SRAM models
size         93,007 cells, buffers and ties aside (limit 150,000, 100,000
             planned)
others       design, structure, equiv, grid, bench, coverage, placement,
             crossings, gatesim, macros, rtl, mutants, parasitics, corners,
             constrained, exceptions and sdc
============ ================================================================

Routed wire length is 881.9 mm on M2 to M7 (M3 336.1 mm, M4 173.6 mm, M5 167.2
mm, M2 142.0 mm, M7 41.0 mm, M6 22.0 mm), with 1,340,043 vias, at 56.2%
utilization before fill.

6. Project checks
=================

``make final_checks`` ran after the sign-off (about 25 minutes), and ``make
signoff`` ended with status 2 after 15,777 s in all, from the clock tree
script and ``make check_views``:

================== ============================================================
Check              Run R13
================== ============================================================
scan_shift.py      pass: 8 chains, 14,504 flops shifted on the final netlist;
                   the copy with two flops swapped fails
reset_xcheck.py    pass: no unknown control output in 7 phases; the damaged
                   copy fails with 9 errors
clock tree script  fail at SS: insertion 348.9 ps, skew 81.6 ps (limit 80),
                   port register offset 16.6 ps; pass at FF: 231.4 ps, 48.6
                   ps, 14.0 ps (section 4)
check_views        layout, GDS and netlists pass (464 pins on their planned
                   edges, supplies on M9 only, 664,611 instances); the timing
                   models read output hold 2.7 to 23.0 ps better than flat
                   timing at SS (221 of 222 outputs beyond the 5 ps tolerance),
                   as in run R11; both damaged copies are caught
check_all.sh final pass: SLVT 2.8% of cells, no withdrawn shape, floorplan and
                   scan targets of the final database, each with its bad input
================== ============================================================

7. Record
=========

``signoff run signoff/mrt.toml --record`` ran again on run R13's build, with
``signoff/pending`` as this record leaves it (beside CI and other runs, so its
time is not comparable with the first run's). It wrote the 17 main figures
of the run to ``runs/signoff.csv`` (the sign-off tool generates that file;
it is committed as written), and its verdict line reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 24 passed; failed: record; open: routing, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check failed only on the row ``mrt:record`` of ``signoff/pending``,
under which nothing failed once the file was written; the row is removed with
the file. Every other check passed or stands open on its pending row:
routing, electrical (port buffers) and the one-bank merge goal.

8. The window pair gap (run R14, commit 83f5748)
================================================

After this record, ``make global_route`` and ``make detail_route`` of commit
83f5748 (one row between the two macros of each window pair, with run C5's
clock tree change of de52ac2) ran from a clean clone on 8 threads. Placed
cells 108,047, 110,093 after the tree and 110,176 after global routing; setup
+2.0 ps at SS and hold met on global routes (x 1.25), no overflow. Its routing
stage left 38,612, 7,929, 7,306, 255, 17 and 0 violations after passes 0 to 5
(3,205 s, peak 37.1 GB), against run R13's 9 after pass 5, so the window-pin
violations are gone at the routing stage. Its ECO and what follows were run
later, in runs R14 and R15 (``route_r14.rst``).
