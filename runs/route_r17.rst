..
   ==========================================================================
   route_r17.rst : run R17, the SRAM input checks derated
   ==========================================================================

==============================================================
Run R17: ``make signoff`` of commit d4ab981 from a clean clone
==============================================================

Both modes' SDC derated the SRAM macros' delay arcs by 10% (``-cell_delay``),
but not the setup and hold checks at their inputs. OpenSTA scales check arcs
only under ``-cell_check``, so every check at ``addr_in``, ``we_in``, ``ce_in``
and ``wd_in`` of the 24 macros used the typical view's 50 ps at SS and FF.
Commit d4ab981 adds ``set_timing_derate -cell_check`` with 1.10 on the early
and the late side for both macro cells. OpenSTA scales a setup check by the
late factor and a hold check by the early one, so 0.90 on the early side, as
the delay derate has it, would shorten the hold check to 45 ps. On a netlist
of one flop driving one ``fakeram7_256x32`` the checks read:

.. code-block:: text

   no check derate                    -50.00  891.00   library setup time
                                       50.00   50.00   library hold time
   -cell_check -early 0.90 -late 1.10 -55.00  886.00   library setup time
                                       45.00   45.00   library hold time
   -cell_check -early 1.10 -late 1.10 -55.00  886.00   library setup time
                                       55.00   55.00   library hold time

The SDC is an input of every stage from the floorplan on, so run R17 is
``make signoff`` of d4ab981 in a fresh clone with an empty build folder, an
empty ``HOME`` and ``THREADS=8``, as run R16 was.

Stage times on 8 threads, from the flow's log, with the peak memory of the
two detailed routes from the router's own report:

================================= ============ ============ ======================
Stage                             R17 (s)      R16 (s)      Peak (tool's report)
================================= ============ ============ ======================
Platform, synthesis, floorplan    0, 115, 74   1, 120, 76   .
Placement                         444          459          .
Clock tree                        1,144        852          .
Global routing and its repair     627          451          .
Detailed routing, passes 0 to 5   3,120        3,786        37.7 GB
ECO on extracted parasitics       397          356          .
ECO's detailed route, passes 0-7  3,300        3,520        37.2 GB
Final stage, GDS                  332, 27      280, 26      .
Views (SS, TT, FF, layout, shift) 76, 76, 85,  64, 79, 81,  .
                                  168, 149     168, 162
Sign-off                          4,136        4,730        .
================================= ============ ============ ======================

The machine was a new one of the same type, with no swap space.

1. Stages up to the final database
==================================

Synthesis reads no SDC, and it mapped as many cells as in run R16 (93,007,
buffers and ties aside). From the floorplan on every stage times the new
check, so placement and the tree differ from R16's. The clock tree stage
ended at -16.0 ps setup at SS and +6.5 ps hold at FF on placement
parasitics (110,408 cells), and global routing at -14.8 ps setup (x 1.25)
after its repair, on paths of the sprayer's feedback adjuster
(``feedback_stage.main_data[3]`` to ``path[32].weight[4]``), with no
overflow. The routing stage left 38,975, 8,101, 6,609, 227, 9 and 0
violations after passes 0 to 5, and the ECO read on its extraction:

.. code-block:: text

   func_slow     setup     32.3 ps, total        0.0 ps  hold     -2.4 ps, total       -2.4 ps
   func_fast     setup    228.2 ps, total        0.0 ps  hold     -2.9 ps, total       -2.9 ps
   shift_slow    setup    702.7 ps, total        0.0 ps  hold     -2.4 ps, total       -2.4 ps
   shift_fast    setup    820.6 ps, total        0.0 ps  hold     -2.9 ps, total       -2.9 ps

The worst hold endpoint was an SRAM input, ``tracker.memory[4].context_ram.rows/wd_in[10]``.
The ECO buffered 47 ports (R16's 48 but ``tx_grant[59]``), resized 87 late
clock gates to ICGx2 SLVT, found no setup to mend and put 10 hold buffers on
81 endpoints (110,600 cells). Its route left 38,419 to 0 violations after
passes 0 to 7. The final stage placed 553,293 fillers and read on its own
extraction:

.. code-block:: text

   func_slow     setup     31.5 ps, total        0.0 ps  hold      8.0 ps, total        0.0 ps
   func_fast     setup    217.8 ps, total        0.0 ps  hold      4.2 ps, total        0.0 ps
   shift_slow    setup    750.4 ps, total        0.0 ps  hold      8.0 ps, total        0.0 ps
   shift_fast    setup    843.3 ps, total        0.0 ps  hold      4.2 ps, total        0.0 ps
   max slew 0 pins, max capacitance 0 pins

2. The macro input checks
=========================

The worst hold check at an SRAM input on the final database is at
``tracker.memory[7].context_ram.rows/wd_in[19]``. It was timed with the SDC
of commit 2959309 (before) and of d4ab981 (after), on the same database and
extraction, one corner a session (OpenROAD, func mode). At FF the check reads:

.. code-block:: text

   before   50.0  239.6   library hold time        9.2   slack (MET)
   after    55.0  244.6   library hold time        4.2   slack (MET)

and at SS, setup and hold at the same pin:

.. code-block:: text

   before  -50.0 1130.8   library setup time     367.9   slack (MET)
            50.0  319.2   library hold time       77.7   slack (MET)
   after   -55.0 1125.8   library setup time     362.9   slack (MET)
            55.0  324.2   library hold time       72.7   slack (MET)

The worst slack per corner and mode from the sign-off, and the worst at the
SRAM inputs and on paths from the SRAM outputs in the sessions above, are
given in the following table (ps, estimates, since every macro path rests on
the typical-only view). The shift SDC times clk at the 10 ns shift period.

====== ===== ============ ========== =============== ================ ================
Corner Mode  Setup        Hold       Setup at SRAM   Hold at SRAM     Setup from SRAM
                                     inputs          inputs           outputs
====== ===== ============ ========== =============== ================ ================
SS     func  +31.5        -3.3       +148.7          +72.7            +49.8
TT     func  +177.7       -4.3       +347.7          +29.0            +237.3
FF     func  +228.8       -3.4       +454.2          +4.2             +332.0
SS     shift +750.4       -3.3       +9,207.7        +72.7            +9,108.8
TT     shift +810.4       -4.3       +9,406.7        +29.0            +9,296.3
FF     shift +843.3       -3.4       +9,513.2        +4.2             +9,391.0
====== ===== ============ ========== =============== ================ ================

Setup at the SRAM inputs moved by exactly 5 ps and hold by exactly 5 ps at
every corner. The hold repair of the ECO met the new check, and no SRAM path
is among the sign-off's misses.

3. Sign-off
===========

The sign-off (4,136 s) reads:

.. code-block:: text

   SIGNOFF FAIL mrt (not signed off): 26 passed; failed: slack; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   FAIL  slack        36 of 42 items passed, 2146 s
           fail hold/func/SS: -0.003336 ns (at least 0), scan_in[0] to sprayer.path[23].credit[7]_reg/SI; 1 of 30639 endpoints miss, by 0.003336 ns in all
           fail hold/func/TT: -0.004262 ns (at least 0), scan_in[0] to sprayer.path[23].credit[7]_reg/SI; 1 of 30639 endpoints miss, by 0.004262 ns in all
           fail hold/func/FF: -0.003422 ns (at least 0), scan_in[0] to sprayer.path[23].credit[7]_reg/SI; 1 of 30639 endpoints miss, by 0.003422 ns in all

(and the same three in shift). The path runs from the port through one hold
buffer (``hold26492``, 41.9 ps at SS) to the scan input of a credit flop
behind a clock gate, whose clock arrives 40 ps after the port's reference
register. The final stage read it at +8.0 ps at SS and +5.5 ps at FF. The
difference is the reference: ``at_mean_arrival`` chooses the register nearest
the mean clock arrival when the SDC is read, and the ECO and final stages
read the SDC before the extraction, while sign-off reads the SPEF first. In
a session with SS and FF loaded, the SDC read before the SPEF puts the
reference clock at 255.9 ps at SS and 178.6 ps at FF, and the path at +8.0
and +5.5 ps, the final stage's figures; read after it, at 245.0 and 169.6 ps,
and the path at -2.9 and -3.4 ps. The ECO's hold repair therefore never saw
the miss.

The ECO stage alone was then run on a copy of R17's clone and build, with
its scenes defined before the extraction and its modes read after it. Its
view before the repair read the path at -3.5 ps at FF with the reference at
169.9 ps, as sign-off does, and ``scan_in[1]`` to ``path[58].credit[5]`` at
-13.4 ps at SS, and its hold repair met its 10 ps margin at all 82 endpoints
with 10 buffers. The ECO's route, the final stage (which reads the SDC before
its extraction too) and a sign-off of that change were not run in R17.
Commit b6399e4 puts the change into the ECO and final stages, and run R18
(``runs/route_r18.rst``) routes and signs it off.

The miss stands in ``signoff/pending`` (rows ``mrt:slack:hold/func/*`` and
``mrt:slack:hold/shift/*``). With those rows, ``signoff run --only slack``
on a copy of R17's clone and build reads:

.. code-block:: text

   SIGNOFF PARTIAL mrt (not signed off): 0 passed; open: slack; not run: lock, design, ...

The other figures of the sign-off are given in the following table.

============================ ==================================================
Check                        Result
============================ ==================================================
clocks                       Clock slew 56.8 ps at TT (limit 60), port register
                             skew 16.2 ps at SS (limit 47.05); mean clk
                             arrival 263.8 ps at SS, 210.5 at TT, 182.0 at FF
electrical                   No slew or capacitance pin over at any scene, the
                             worst slew 276.5 ps at SS (limit 320), the worst
                             capacitance 12.83 fF at SS; port buffers pass
routing                      0 violations, 0 shorts, 0 opens over 107,744
                             signal nets (880,590 um of wire, 1,339,418 vias)
drc, lvs                     No judged marker; no short, no open
power, ir                    139.4 mW at TT on the workload run; static drop
                             1.86% on VDD, 2.46% on VSS (estimates)
size                         93,007 cells, buffers and ties aside
goals                        Latency 7 cycles, sustained 1,062.7 M/s, die
                             43,543 um2; one-bank merges 523.3 M/s against 531
                             (open)
record                       19 figures within their bounds of
                             ``runs/signoff.csv``
bench, coverage, mutants,    Pass (coverage 99.74% of lines and 99.68% of
gatesim, equiv               branches, 28 of 30 and 18 of 20 control mutants)
============================ ==================================================

4. Project checks
=================

``make -k final_checks`` ran in a copy of R17's clone and build (every stamp
matched, so nothing was built again) beside the sign-off, and passed:
clock script SS insertion 317.1 ps, skew 73.1 ps, port register offset 17.2
ps, FF 223.1, 51.0 and 9.3 ps; ``check_views`` in every part, model output
arcs within 2.9 ps of flat timing; ``check_all.sh final`` with SLVT at 3.1%
of cells and no withdrawn shape; scan shift through 8 chains and 14,504
flops; the reset simulation in 7 phases. Each bad input failed. ``make
signoff`` then ran the same scripts after its sign-off, with the same results,
and ended with exit status 2 after 16,437 s (4 h 34 min, peak resident memory
38.6 GB), because the sign-off's ``SIGNOFF FAIL`` fails the target.

The release run (``--release``) was not made: the hold miss and the goal
fail it.
