..
   ==========================================================================
   route_r6.rst : first make signoff from a clean checkout to GDS
   ==========================================================================

=====================================================
Run R6: first full pass to GDS and sign-off, dirty
=====================================================

Run R6 is ``make signoff MRT_THREADS=8 THREADS=8`` in a clean clone of commit
fc7cc03, with an empty build folder. It built every stage from synthesis to the
GDS and the views at SS and FF, ran ``signoff run signoff/mrt.toml`` in full,
and then ``make final_checks``. The RTL is that of commit b5afc9b, unchanged
since. The flow files equal those of run R5, and every stage up to global
routing gave R5's figures again.

1. Stages
=========

================= ======== ==================================================
Stage             Time     Result
================= ======== ==================================================
Synthesis         220 s    93,817 cells
Floorplan         125 s    core 166.698 x 250.290 um, die 171.0 x 254.6 um
Placement         862 s    114,530 cells, worst setup slack +0.6 ps
Clock tree        598 s    1,740 hold buffers, 117,590 cells, 56.6%
                           utilization; cells 96.5% LVT, 2.2% RVT, 1.2% SLVT
Global routing    538 s    172,617 tracks of overflow at 61.4% usage,
                           2.29 m of wire
Detailed routing  6,127 s  one pass (end iteration 0): 535,234 violations,
                           peak 45.2 GB; no antenna violation
ECO               336 s    extraction and timing only; the repair is skipped
                           while router violations remain
Final             410 s    fill, DEF, netlist, SPEF
GDS               27 s     272.9 MB
Views             166 s,   Liberty at SS and FF (one corner a session), LEF,
                  118 s    SDC
Sign-off          about    ``SIGNOFF FAIL``, see section 3
                  2 h
================= ======== ==================================================

The stamp of the ECO stage counts the router's report, which lists at most
10,000 violations of each type (70,252 entries); the router's own total is
535,234.

2. Layout
=========

.. image:: route_r6.png
   :width: 400

The GDS with every metal layer from M2 to M9 (``make gds_picture``).

.. image:: route_r6_cells.png
   :width: 400

The final database with cells coloured by unit (``scripts/layout_picture.py``
on ``6_final.odb``; colours as in the README). The placer did not follow the
region plan of specification section 9.2: the sprayer (brown) fills the west
half of rows 1 to 3 instead of the east column, the dispatch (teal) lies in
the northwest, and the overflow table (red) spreads over the centre and east of
rows 1 and 2. Column 0's windows and column 1's contexts stand back to back in
the middle of each row, and the congestion of run R5 lies over that wall
(``route_r5.rst``; global routing is the same here).

3. Sign-off
===========

The verdict is ``SIGNOFF FAIL``: 14 checks passed (design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, goals). The checks power, ir, corners, parasitics, sdc, constrained and
exceptions passed every item of their own and failed only because
``signoff/pending`` still listed them from run R2; those rows are removed. drc
failed without a pending row; it now has one. The open checks are routing,
lvs, slack, clocks, electrical and record. The violations by class are given
in the following table.

====================== ============================================================
Class                  Run R6
====================== ============================================================
Setup, func            SS -650.3 ps (5,598 of 26,642 endpoints, -607.6 ns), TT
                       -269.6 ps, FF -65.7 ps
Hold, func             SS -50.6 ps (130 endpoints), TT -87.6 ps, FF -115.7 ps
                       (1,655 endpoints)
Hold, shift            SS -234.7 ps, TT -192.5 ps, FF -171.8 ps, from scan_en to
                       the SE pins
Setup, shift           Met
Max slew               16,422 pins at SS (worst 934.9 ps, limit 320 ps), 3,541 at
                       TT, 1,444 at FF, in both modes
Max capacitance        20 to 22 pins (worst 64.1 fF, limit 46.08 fF)
Clocks                 port register skew 80.9 ps at SS (limit 47.05 ps), 177 of
                       401 port registers over; clock slew at TT 163.6 ps (limit
                       60 ps) at 765 pins
Routing                201,458 rule markers in 46 rules and 89,828 shorts; 0 of
                       111,522 signal nets open
DRC                    45,529 markers in 26 judged rules on 94 of 468 windows
                       (V1.M2.EN.2 21,750, M3.S.6 6,670, M4.S.2 3,801); 29 short
                       M2 jogs missing from the GDS (gds/wires)
Antenna                not applicable (the kit has no antenna rules); the router
                       found 0 violations
IR                     passed: VDD 1.47% static drop from the M9 pins
LVS                    2,159 shorts, VDD to VSS among them, and the 29 missing
                       jogs; no open net
Equivalence            passed (RTL to synthesis and to the final netlist, with
                       scan_en at 0)
====================== ============================================================

The sign-off's figures are: power 136.96 mW from the workload run (an
estimate, as the SRAM models give only what their Liberty states), wire length
1.97 m, setup slack -0.650 ns, hold slack -0.235 ns, ack latency 7 cycles on
the RTL and on both netlists (gatesim, with the abstract SRAM models: an
estimate).

The worst setup path on routed parasitics runs from
``tracker.update[1].pipeline.w_clear[0]_reg`` to
``tracker.overflow_table.entry_valid[0]_reg``: two long nets with slews of 506
and 601 ps, a launch clock 130 ps later than the capture clock (414 against 284
ps), and 1.44 ns of data path against 941 ps. It is the same path as at global
routing in run R5 (-466.1 ps), 184 ps worse on the routed wires.

The 29 missing jogs are the 69 places where KLayout's DEF reader reports
``Joining path ... because of short-edged begin or end segments`` on M2 while
the GDS is streamed.

4. Project scripts on the final netlist
=======================================

``make final_checks`` ran after the sign-off with ``make -k``. Its results are
given in the following table. Each simulation also ran on its bad input and
reported it, as the Makefile requires.

=========================== ========================================================
Script                      Result on run R6's final database and netlist
=========================== ========================================================
Scan shift                  PASS: 8 chains, 12,504 flops shifted; the swapped chain
                            fails (1 chain or list error)
Four-state reset            PASS: no unknown control output in 7 phases; the
                            corrupted reset fails (9 errors)
Clock tree, SS              FAIL: insertion 437.9 ps (limit 350), skew 159.4 ps
                            (limit 80), port register offset 84.7 ps (plan 30)
Clock tree, FF              FAIL: insertion 345.9 ps (passes), skew 163.0 ps, port
                            register offset 75.9 ps
Withdrawn shape, Vt mix,    PASS (SLVT 1.3% of cells), each with its bad input;
floorplan and scan targets  run by hand as ``sh scripts/check_all.sh final``,
                            since make stopped ``final_checks`` after the clock
                            tree failure
=========================== ========================================================

The clock tree met its targets on placement parasitics (run R3); on the routed
wires of this congestion its insertion and skew grow as they did at global
routing in run R3.

5. What the run shows
=====================

* The flow rebuilds from a clean checkout to a GDS, views, a full sign-off and
  the project's scripts in about 4 hours 55 minutes on 8 threads (14:41 to
  19:36), detailed routing 1 hour 42 minutes and the sign-off about 1 hour 52
  minutes of it.
* Every class of violation except antenna (not judged on this kit) and the
  equivalence, crossing, IR and power checks, which pass, comes from the
  congestion: the router's single pass leaves 535,234 violations, and the
  shorts, spacing markers and LVS shorts all lie where it did. The timing and
  slew misses come from the long nets between the update pipelines and the
  overflow table, and from the lack of any repair after global routing.
* The placement does not follow the region plan, and the macro wall in the
  middle of each row blocks M2 to M4 for the east-west nets of each pipeline.
