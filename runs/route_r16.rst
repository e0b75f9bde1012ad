..
   ==========================================================================
   route_r16.rst : run R16, make signoff of c78bc76 from a clean clone
   ==========================================================================

====================================================================
Run R16: ``make signoff`` of commit c78bc76 from a clean clone
====================================================================

Run R16 is ``make signoff`` of commit c78bc76 in a fresh clone of the
repository, with an empty build folder, an empty ``HOME``, ``THREADS=8`` and
nothing else in the environment but ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and ``TMPDIR``, in one command. It is the first run since run
R6 in which every stage, the sign-off and the project's scripts come from one
commit and one clean checkout. Commit c78bc76 differs from the inputs of run
R15 only in the ECO's port buffers: a constant output whose tie cell stands
more than 20 um from its pin gets a tie cell of its own beside the pin
(``flow/lib/ports.tcl``, specification section 9.4), which mends R15's one
slew miss at the buffer of ``ack_event[79]``.

Stage times on 8 threads, from the flow's ``times.txt``, with the peak memory
of the two detailed routes from the router's own report:

================================= ============ ============ ======================
Stage                             R16 (s)      R14 (s)      Peak (tool's report)
================================= ============ ============ ======================
Platform, synthesis, floorplan    1, 120, 76   0, 127, 80   .
Placement                         459          488          .
Clock tree                        852          849          .
Global routing and its repair     451          464          .
Detailed routing, passes 0 to 5   3,786        3,205        38.2 GB
ECO on extracted parasitics       356          328          .
ECO's detailed route, passes 0-7  3,520        3,180        36.7 GB
Final stage, GDS                  280, 26      264, .       .
Views (SS, TT, FF, layout, shift) 64, 79, 81,  .            .
                                  168, 162
Sign-off                          4,730        .            .
================================= ============ ============ ======================

The routes ran slower than R14's with the same results, on the same machine
type; the cause was not looked into.

1. Stages up to routing
=======================

Synthesis wrote the same netlist as run R14's clean clone of 83f5748, apart
from which bit names 44 nets of ``tracker.overflow_table.request_rank`` took
(equivalent nets, so one name each; the cells and connections are the same).
The placed database differs from R15's in the orientation of one cell
(``_102508_``), and the placement, clock tree and global routing reports are
the same as R14's to the last digit: setup -22.7 ps at SS on global routes
(x 1.25) before the stage's repair, +2.3 ps after its setup repair and +2.0
ps at its end (after the hold repair, which met hold at FF with its 10 ps
margin), no overflow. The routing stage left 38,612, 7,929,
7,306, 255, 17 and 0 violations after passes 0 to 5, as R14 did, and read
before the ECO, as R14 did:

.. code-block:: text

   func_slow     setup     26.3 ps, total        0.0 ps  hold     -4.5 ps, total       -4.5 ps
   func_fast     setup    244.1 ps, total        0.0 ps  hold     -4.2 ps, total      -11.9 ps
   shift_slow    setup    719.3 ps, total        0.0 ps  hold     -4.5 ps, total       -4.5 ps
   shift_fast    setup    827.8 ps, total        0.0 ps  hold     -4.2 ps, total      -11.9 ps
   max slew 0 pins, max capacitance 0 pins

The routing stage took 3,786 s against R14's 3,205 s for the same six passes
and the same violation counts, with 7 h 35 min of CPU time against 6 h 24 min,
at a peak of 38.2 GB (the tool's report) against 37.1 GB.

2. ECO and its route
====================

The ECO stage (356 s) buffered the same 48 ports as run R15's (specification
section 9.4). ``ack_event[79]``'s buffer at the north edge now takes its
constant from a tie cell of its own beside it, and the BUFx2 that carried the
constant 251.7 um from the block's one TIELO cell at the south edge was
removed. As in R15, the mean flop clock arrival was 297.2 ps over 14,508
flops and the latest gated flop 55.0 ps after it, and the 108 clock gates
beyond 20 ps became ICGx2 SLVT; the repair found no slew, capacitance or
setup to mend and put 14 hold buffers on the 77 endpoints within the 10 ps
margin. 124 cells were added, 233 added or changed (110,300 cells after the
repair), and 549 nets were routed again from the global routes before the
whole block was.

The ECO's route left 39,171, 8,438, 7,039, 286, 14, 4, 4 and 0 violations
after passes 0 to 7 (3,520 s, 7 h 7 min of CPU time, peak 36.7 GB), against
R15's 38,779 to 0 in the same eight passes.

3. Final stage and views
========================

The final stage (280 s) renamed 23 port nets to their ports and placed
554,007 fillers (664,307 cells with them, 93.7% of the core with the macros),
and read on its own extraction:

.. code-block:: text

   func_slow     setup     27.9 ps, total        0.0 ps  hold     25.8 ps, total        0.0 ps
   func_fast     setup    230.7 ps, total        0.0 ps  hold      7.0 ps, total        0.0 ps
   shift_slow    setup    762.1 ps, total        0.0 ps  hold     25.8 ps, total        0.0 ps
   shift_fast    setup    848.7 ps, total        0.0 ps  hold      7.0 ps, total        0.0 ps
   max slew 0 pins, max capacitance 0 pins

against R15's +26.1 ps setup at SS, +6.6 ps hold at FF and one slew pin. The
GDS took 26 s and the views 64, 79 and 81 s (SS, TT and FF models), 168 s
(abstract, netlists, func SDC) and 162 s (shift SDC). The early models'
clock-to-output tables were moved by -25.3 to -7.5 ps at SS, -19.2 to -4.9 ps
at TT and -15.1 to -3.5 ps at FF (444 tables each).

4. Sign-off
===========

``make signoff`` then ran the sign-off on R16's final database (4,730 s on 8
cores, part of it beside the copies of section 5). Its verdict line reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 26 passed; failed: electrical; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Electrical failed only on its pending row, under which nothing failed any
more: the row that listed R15's slew pin was still in c78bc76's
``signoff/pending``, and the check asks for it to be removed. Every slew,
capacitance and port buffer item passed. The row is removed in commit
f2a1ff9, and a second sign-off of the same build with that file (section 6)
gives the verdict that the build earns. The figures of the first run:

============================ ==================================================
Check                        Result
============================ ==================================================
slack                        Setup +27.9 ps at SS, +184.9 at TT, +233.4 at FF
                             (func; shift +762.1 at SS); hold +20.5 ps at SS,
                             +15.9 at TT, +7.0 at FF (both modes)
clocks                       Clock slew 52.2 ps at TT (limit 60), port register
                             skew 23.8 ps at SS (limit 47.05), no port register
                             over at any corner; mean clk arrival 279.6 ps at
                             SS, 224.2 at TT, 194.5 at FF
electrical                   Slew: no pin over at any scene, the worst
                             ``place24242/A`` at 258.2 ps at SS (limit 320);
                             capacitance met, the worst 12.41 fF (limit 23.04);
                             port buffers pass (no port meets logic)
routing                      0 violations, 0 shorts, 0 opens over 107,527
                             signal nets (882,328 um of wire, 1,341,201 vias)
drc, lvs                     No judged marker (258 rules); no short, no open,
                             every port labelled
power, ir                    139.5 mW at TT on the workload run (estimate);
                             static drop 1.86% on VDD, 2.46% on VSS (estimates)
size                         93,007 cells, buffers and ties aside (limit 150,000)
goals                        Latency 7 cycles, sustained 1,062.7 M/s, die
                             43,543 um2; one-bank merges 523.3 M/s against 531
                             (open)
record                       19 figures within their bounds of
                             ``runs/signoff.csv`` (run R13's record)
bench, coverage, mutants,    Pass (coverage 99.74% of lines and 99.68% of
gatesim, equiv               branches, 28 of 30 and 18 of 20 control mutants
                             caught, every bench run on both netlists)
============================ ==================================================

Against run R15 the slew pin is gone (R15: 432.5 ps at
``port_buffer_ack_event_79_/A``), setup at SS is 1.8 ps better and hold at
FF 0.4 ps better; the other figures are R15's within a few tenths.

5. Project checks
=================

The project's scripts ran twice on the same build: by ``make -k
final_checks`` in a copy of R16's clone and build folder (the stamps of
every stage matched, so nothing was built again), which started beside the
sign-off as soon as the views were written, and by ``make signoff`` itself
after the sign-off, which passed all of them in 37 minutes (beside the second
sign-off of section 6). ``make signoff`` ended with exit status 2 after
17,497 s (4 h 52 min, peak resident memory 39.2 GB), because the sign-off's
``SIGNOFF FAIL`` makes the target fail after the scripts have run. The
results:

* Clock script on the final database and its extraction, SRAM clock pins
  included: SS insertion 347.3 ps (limit 350), skew 68.0 ps (limit 80), port
  register offset 24.8 ps (limit 30); FF 239.4 ps, 51.6 ps and 15.2 ps. Pass;
  the placed database fails it, as it must. The latest sinks are the
  sprayer's credit flops of ``path[59]`` (347.3 ps).
* ``check_views``: pass in every part. The abstract has its 464 signal pins
  on the planned edges and its supplies on M9 only; the GDS and both
  netlists hold the database's instances (664,331 and 106,253); the SPEF has
  1,054 drivers without parasitics, as many as the database. The timing
  models read output setup 0.4 to 2.6 ps better and output hold 0.4 to
  2.1 ps worse than flat timing, input arcs within 0.05 ps, at SS, TT and FF.
  The damaged abstract and the damaged model fail, as they must.
* ``check_all.sh final``: pass (SLVT 2.8% of cells, no withdrawn 256x64 shape
  in the netlists and the platform copy, floorplan and scan targets), each
  with its bad input failing.
* Scan shift and four-state reset simulations: 8 chains, 14,504 flops
  shifted, and no unknown control output in 7 phases, each with its damaged
  netlist failing.

6. Second sign-off
==================

A second sign-off of the same build, in the copy of section 5 brought to
commit f2a1ff9 (which changes only ``signoff/pending``), ran as ``signoff run
signoff/mrt.toml -j 7 --out build/signoff/mrt_open`` beside R16's sign-off
and scripts (4,625 s). Its verdict line reads:

.. code-block:: text

   SIGNOFF OPEN mrt (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of section 4 is repeated exactly, apart from the simulation
time of the bench (11.9 s against 13.9 s). The one item open is the goal of
one merge per 64 arrivals in one bank (523.3 against 531 M/s, an estimate on
the SRAM models), which stands in ``signoff/pending``. The release run
(``--release``) was not made on R16: under its bars nothing may stand open,
so the goal fails it, and release 1.0 is not made.

