..
   ==========================================================================
   route_r14.rst : runs R14 and R15, the window pair gap to sign-off
   ==========================================================================

===============================================================
Runs R14 and R15: the window pair gap, port buffers, late gates
===============================================================

Run R14 is ``make signoff`` of commit 83f5748 (one row between the two macros
of each window pair, with run C5's clock tree change of de52ac2) from a clean
clone with an empty build folder, 8 threads and an empty ``HOME``, made in two
parts: ``make global_route`` and ``make detail_route`` first, and after a
``git pull`` of commits 531e561 (port buffers in the ECO stage) and b67d476
(early timing models) into the same clone, ``make signoff``, which ran again
only the ECO stage and what follows it, since the content of the earlier
stages' inputs had not changed. It was stopped after its ECO route, and its
final stage and views were made by ``make views`` in the same clone; its
sign-off was not run.

Run R15 is a copy of R14's clone and build folder after R14's routing stage,
brought to commit e07fbaf (output buffers at the pins of far outputs, df07fb6,
and late clock gates resized in the ECO, e07fbaf), and ``make signoff`` in it:
again only the ECO stage and what follows ran. Commit 51fc8a3 (port nets
named after their ports in the final stage) was pulled into the clone during
R15's ECO route, before its final stage started, so R15's final stage, GDS,
views and sign-off are those of 51fc8a3; its scan shift and reset simulations
were run again at 96d67cc (section 7). Every stage up to the routing
stage is therefore that of a clean clone of 83f5748, and their inputs equal
those of e07fbaf.

1. Stage times and memory
=========================

================================= ============ ============ ==========================
Stage                             R14 (s)      R15 (s)      Peak (tool's report)
================================= ============ ============ ==========================
Platform, synthesis, floorplan    0, 127, 80   (R14's)      .
Placement                         488          (R14's)      .
Clock tree                        849          (R14's)      .
Global routing and its repair     464          (R14's)      .
Detailed routing, passes 0 to 5   3,205        (R14's)      36.6 GB
ECO on extracted parasitics       328          338     .
ECO's detailed route              3,180        3,248   36.3 GB (R14)
================================= ============ ============ ==========================

2. Placement to routing (R14)
=============================

Placed cells 108,047 (55.4% of the core), 110,093 after the tree (56.1%) and
110,176 after global routing (56.2%). On global routes (x 1.25) setup read
-22.7 ps at SS before the stage's repair and +2.3 ps after it, hold -0.1 ps at
FF, with no overflow. The routing stage's six passes left 38,612, 7,929,
7,306, 255, 17 and 0 violations, against run R13's 9 after pass 5: the
window-pin violations of R13 are gone.

Extracted from the routing stage's database and read at every scene, before
the ECO:

.. code-block:: text

   func_slow     setup     26.3 ps, total        0.0 ps  hold     -4.5 ps, total       -4.5 ps
   func_fast     setup    244.1 ps, total        0.0 ps  hold     -4.2 ps, total      -11.9 ps
   shift_slow    setup    719.3 ps, total        0.0 ps  hold     -4.5 ps, total       -4.5 ps
   shift_fast    setup    827.8 ps, total        0.0 ps  hold     -4.2 ps, total      -11.9 ps
   max slew 0 pins, max capacitance 0 pins

``scripts/check_clock_tree.sh`` on that database and extraction read, at SS,
insertion 352.0 ps (limit 350), skew 75.1 ps (limit 80) and port register
offset 33.8 ps (limit 30, ``sprayer.path[21].credit[4]_reg``), and at FF
238.1 ps, 49.7 ps and 15.6 ps. Run C5's change brought skew at SS from R13's
80.3 ps to 75.1 ps on this stage, but the latest sinks are still the sprayer's
credit flops behind their ICGx1 gates, 55 ps after the mean flop arrival of
297.2 ps, and the gates of ``sprayer.path[56]``, ``[59]`` and ``[61]`` get
their own clock 23 ps after the others.

3. ECO of run R14
=================

The ECO stage of 531e561 buffered 33 ports that met logic (the valid and ready
of rx, tx request, tx grant and ack, ``fb_valid``, 16 ``rx_desc`` bits, the
APB controls, ``pready``, ``pslverr``, both resets, ``scan_out[1]`` and
``scan_out[7]``), found no slew, capacitance or setup to repair, and put 13
hold buffers on 79 endpoints within the 10 ps margin (the worst
``sprayer.path[21].entropy[13]_reg/SI`` at -4.5 ps). The ECO's route of the
whole block from the global routes left 39,247, 8,027, 6,884, 234, 14, 1, 1
and 0 violations after passes 0 to 7 (3,180 s), the first routed database
without a router violation.

The final stage (264 s) of R14 read setup +28.0 ps at SS and hold +5.1 ps at
FF on its own extraction, with no slew or capacitance miss, and the views
were written (early models moved by -25.0 to -7.6 ps at SS, -18.8 to -5.0 ps
at TT and -14.7 to -3.6 ps at FF). ``make -k final_checks`` of R14 gave:

* ``check_all.sh final``: passes (SLVT 2.7% of cells, no withdrawn shape,
  floorplan and scan targets).
* Clock script on the final database: SS insertion 354.1 ps (limit 350),
  skew 77.3 ps, port register offset 35.0 ps (limit 30); FF 238.0 ps,
  48.6 ps and 15.4 ps. Failed at SS.
* ``check_views``: layout and GDS pass; the timing models meet flat timing
  within 5 ps at the inputs, and at the outputs read hold 0.4 to 10.3 ps
  worse than flat timing (the early model) and setup 0.5 to 10.1 ps better at
  SS, 8 outputs beyond 5 ps, all driven from far away (``scan_out``,
  ``fb_ready``, ``ack_event[104]`` to ``[109]``); netlist and shift failed
  on SPEF nets the netlist lacks.
* Scan shift and reset simulations: iverilog refused the netlist, which drove
  ``ack_valid``, ``pready``, ``pslverr``, ``scan_out``, ``tx_grant_valid`` and
  ``tx_req_ready`` from two nets each.

The last two have one cause. The ECO left each output that it buffered on a
new net (``port_net_NAME``) and the port's name on the net behind the buffer,
and the netlist writer then joined that net to the port by name. Commit
51fc8a3 gives each port's net the port's name in the final stage. On R14's
ECO database it renamed 9 port nets, the netlist had no ``assign`` left, and
the scan shift simulation of that netlist passed through all eight chains
(14,504 flops). The far outputs get a buffer at their pin in run R15.

4. ECO of run R15
=================

Run R15's ECO stage (e07fbaf) buffered 48 ports: R14's 33 and 15 outputs
whose driver stood more than 20 um from the pin (``ack_event[79]``, 251.7 um
away, ``ack_event[104]`` to ``[109]``, ``fb_ready``, ``scan_out[0]`` and
``[2]`` to ``[6]``, 62 to 132 um, ``tx_grant[59]``). It found the mean flop
clock arrival at 297.2 ps over 14,508 flops and the latest gated flop 55.0 ps
after it, and resized the 108 clock gates beyond 20 ps to ICGx2 SLVT. The
repair found no slew, capacitance or setup to mend and put 14 hold buffers on
77 endpoints within the 10 ps margin. In all 124 cells were added and 232
added or changed (110,300 cells after the repair), and 549 nets were routed
again from the global routes before the whole block was.

The ECO's route left 38,779, 8,165, 6,942, 293, 20, 8, 8 and 0 violations
after passes 0 to 7 (3,248 s, peak 36.3 GB). The final stage (270 s) renamed
23 port nets to their ports and placed the fillers (664,306 cells with them,
utilization 93.7% of the core with fillers and macros), and read on its own
extraction:

.. code-block:: text

   func_slow     setup     26.1 ps, total        0.0 ps  hold     24.9 ps, total        0.0 ps
   func_fast     setup    228.1 ps, total        0.0 ps  hold      6.6 ps, total        0.0 ps
   shift_slow    setup    766.2 ps, total        0.0 ps  hold     24.9 ps, total        0.0 ps
   shift_fast    setup    850.6 ps, total        0.0 ps  hold      6.6 ps, total        0.0 ps
   max slew 1 pins, max capacitance 0 pins

The early models were moved by -25.3 to -7.6 ps at SS, -19.3 to -5.0 ps at
TT and -15.1 to -3.6 ps at FF. The GDS took 27 s and the views 453 s.
The GDS of R15 is drawn in ``runs/route_r15.png``.

5. Sign-off of run R15
======================

``make signoff`` ran the sign-off on R15's final database (3,958 s for all
checks, on 8 cores, beside the ``--release`` run of section 6). Its verdict
line reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 25 passed; failed: routing; open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing failed only on its pending row, under which nothing failed: the
routing check found 0 violations, 0 shorts and 0 opens over 107,527 signal
nets (882,544 um of wire, 1,340,968 vias). The row was taken out of the run's
copy of ``signoff/pending`` while the run went, but the run had read the file
at its start. It is removed from the repository (commit 2b9915b), and a
second sign-off of the same build with that file (``signoff run
signoff/mrt.toml -j 7 --out build/signoff/mrt_open``, 4,021 s, beside CI)
reads:

.. code-block:: text

   SIGNOFF OPEN mrt (not signed off): 26 passed; open: electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same items open as below. The figures of the first run:

============================ ==================================================
Check                        Result
============================ ==================================================
slack                        Setup +26.1 ps at SS, +184.6 at TT, +230.7 at FF
                             (func; shift +766.2 at SS); hold +19.9 ps at SS,
                             +15.9 at TT, +6.6 at FF (both modes)
clocks                       Clock slew 52.7 ps at TT (limit 60), port register
                             skew 24.1 ps at SS (limit 47.05), no port register
                             over at any corner
drc, lvs                     No judged marker (258 rules); no short, no open,
                             every port labelled
electrical                   Capacitance met everywhere; port buffers pass (no
                             port meets logic); slew: one pin over at every
                             scene, ``port_buffer_ack_event_79_/A`` 432.5 ps at
                             SS against 320 ps (open, below)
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

The slew miss is the ECO's own. The distance rule put a buffer at the pin of
``ack_event[79]``, whose driver ``_166852_`` (BUFx2) stands 251.7 um away, and
the ECO's repair judged the new net on placement estimates and left it. Before
R15 the same wire ended at the port, where no slew is judged (run R13's worst
slew, 304.1 ps, was at that driver's output). Mending it needs a long-wire
buffer on that net, judged on global-route parasitics, and another ECO route
and sign-off; it is listed in ``signoff/pending``.

6. Release run
==============

``signoff run signoff/mrt.toml --release -j 7 --out
build/signoff/mrt_release`` ran on the same build, beside the sign-off. Its
verdict line reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 25 passed; failed: routing, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Under the release bars nothing may stand open, so electrical (the one slew pin)
and the one-bank merge goal fail, and routing failed on the same stale pending
row. The block is not released.

7. Project checks of run R15
============================

``make -k final_checks`` after the sign-off:

* Clock script on the final database and its extraction, SRAM clock pins
  included: SS insertion 348.7 ps (limit 350), skew 69.6 ps (limit 80), port
  register offset 25.1 ps (limit 30); FF 238.2 ps, 49.9 ps and 15.1 ps. Pass;
  the placed database fails it, as it must. The latest sinks are still the
  sprayer's credit flops of ``path[59]`` (348.7 ps), whose gate gets its clock
  23 ps after most others.
* ``check_views``: pass in every part. The timing models read output setup
  0.5 to 2.4 ps better and output hold 0.4 to 2.0 ps worse than flat timing,
  input arcs within 0.2 ps, at SS, TT and FF. The damaged abstract and the
  damaged model fail, as they must.
* ``check_all.sh final``: pass (SLVT 2.8% of cells, no withdrawn 256x64 shape
  in the netlists and the platform copy, floorplan and scan targets), each
  with its bad input failing.
* Scan shift and four-state reset simulations: stopped by ``no simulation
  model for ICGx2_ASAP7_75t_SL``, the ECO's resized gates. Commit 96d67cc adds
  that model (``tb/gate/icg_model.v``), and ``make scan_shift reset_xcheck``
  in R15's clone then passed: 8 chains, 14,504 flops shifted, and no unknown
  control output in 7 phases, each with its damaged netlist failing.

So on R15's database every project script passes, and sign-off leaves the one
slew pin and the one-bank merge goal.
