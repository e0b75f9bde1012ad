..
   ==========================================================================
   route_r18.rst : run R18, the ECO's modes read after the extraction
   ==========================================================================

=========================================================================
Run R18: ``make signoff`` of commit b6399e4 on run R17's clone and build
=========================================================================

Run R17's sign-off missed hold at one endpoint, ``scan_in[0]`` to the scan
input of ``sprayer.path[23].credit[7]_reg``, by 3.3 ps at SS, 4.3 at TT and
3.4 at FF, while the flow's final stage read the same path at +8.0 and
+5.5 ps (``runs/route_r17.rst``, section 3). The input delays of the ports
refer to a register clock pin that ``at_mean_arrival`` chooses when the SDC
is read; the ECO and final stages read the SDC before the extraction, and
sign-off reads the SPEF first. Commit b6399e4 makes the scenes first in both
stages and reads the modes after the extraction, and takes the two hold rows
out of ``signoff/pending``.

Only ``flow/stages/eco.tcl`` and ``flow/stages/finish.tcl`` changed in the
flow, and each is an input of its own stage only. Run R18 is therefore
``make signoff`` of b6399e4 in a copy of run R17's clone and build (R17 was
``make signoff`` of d4ab981 from a clean clone), with an empty ``HOME`` and
``THREADS=8``: every stage up to the routing stage found its inputs'
content unchanged and was kept, and the ECO, its route, the final stage, the
GDS, the views, the sign-off and the project's scripts ran again. A full
``make signoff`` of b6399e4 from an empty build folder was not run; its
stages up to routing have the same inputs as R17's.

Stage times on 8 threads, from the flow's log, with the peak memory of the
ECO's detailed route from the router's own report:

================================= ============ ============ ======================
Stage                             R18 (s)      R17 (s)      Peak (tool's report)
================================= ============ ============ ======================
Platform to detailed routing      kept         5,524        .
ECO on extracted parasitics       493          397          .
ECO's detailed route, passes 0-7  3,667        3,300        36.5 GB
Final stage, GDS                  340, 35      332, 27      .
Views (SS, TT, FF, layout, shift) 80, 79, 74,  76, 76, 85,  .
                                  156, 170     168, 149
Sign-off                          5,307        4,136        .
================================= ============ ============ ======================

1. The ECO and the final stage
==============================

With the modes read after the extraction, the ECO's view before its repair
reads:

.. code-block:: text

   func_slow     setup     32.3 ps, total        0.0 ps  hold    -13.4 ps, total      -16.6 ps
   func_fast     setup    239.6 ps, total        0.0 ps  hold     -5.4 ps, total      -11.8 ps
   shift_slow    setup    728.1 ps, total        0.0 ps  hold    -13.4 ps, total      -16.6 ps
   shift_fast    setup    831.9 ps, total        0.0 ps  hold     -5.4 ps, total      -11.8 ps

against R17's -2.4 and -2.9 ps at the same stage. The worst hold endpoint is
the scan input of ``sprayer.path[58].credit[5]_reg`` from ``scan_in[1]``,
-13.4 ps at SS; the stage's hold report (its five worst paths) goes on with
``scan_in[0]`` to ``sprayer.path[23].credit[7]_reg`` at -3.5 ps at FF, R17's
sign-off miss, and the SRAM input ``tracker.memory[4].context_ram.rows``
(``wd_in``) at -2.9 ps at FF. The ECO buffered the same 47 ports as R17's,
resized the same 87 late clock gates to ICGx2 SLVT (the latest gated flop
40.1 ps after the mean flop arrival of 282.0 ps at SS), found no setup to
mend, and put 10 hold buffers on 82 endpoints, after which its worst hold
endpoint read +10.0 ps (121 cells added in all, 110,602 cells, 56.2%). Its
route left 39,174, 8,049, 6,709, 233, 13, 3, 3 and 0 violations after passes
0 to 7.

The final stage placed 553,288 fillers and read on its own extraction:

.. code-block:: text

   func_slow     setup     31.1 ps, total        0.0 ps  hold     18.1 ps, total        0.0 ps
   func_fast     setup    227.3 ps, total        0.0 ps  hold      4.2 ps, total        0.0 ps
   shift_slow    setup    747.1 ps, total        0.0 ps  hold     18.1 ps, total        0.0 ps
   shift_fast    setup    841.6 ps, total        0.0 ps  hold      4.2 ps, total        0.0 ps
   max slew 0 pins, max capacitance 0 pins

The worst hold at FF is the SRAM input check at
``tracker.memory[4].context_ram.rows`` (from
``tracker.update[0].pipeline.w_count[8]_reg``), +4.2 ps against the 55 ps
check. Before the run, the new ``finish.tcl`` alone was tried on a copy of
R17's ECO database: its report then read the R17 miss as sign-off does,
-2.9 ps at SS and -3.4 ps at FF, where the old stage's worst hold had read
+8.0 and +4.2 ps, and FF setup 228.7 ps (sign-off 228.8, the old stage
217.8).

2. Sign-off
===========

The sign-off ran beside the project's scripts and a CI run, and took 5,307 s.
It reads:

.. code-block:: text

   SIGNOFF OPEN mrt (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slack passes all 42 items. The one open item is the goal
``bench_one_bank_merges_mfps``, 523.3 against 531 M/s (an estimate on the
SRAM models), listed in ``signoff/pending``. The worst slack per corner and
mode is given in the following table (ps, estimates, since every macro path
rests on the typical-only view), with R17's sign-off beside it. The shift
SDC times clk at the 10 ns shift period.

====== ===== ========== ========== ======== ======== ==================================
Corner Mode  Setup R18  Setup R17  Hold R18 Hold R17 Worst hold endpoint, R18
====== ===== ========== ========== ======== ======== ==================================
SS     func  +31.1      +31.5      +17.6    -3.3     ``scan_in[1]`` to
                                                     ``path[58].credit[5]_reg/SI``
TT     func  +176.0     +177.7     +11.7    -4.3     the same
FF     func  +227.0     +228.8     +4.2     -3.4     ``tracker.memory[4].context_ram``
                                                     ``.rows/wd_in[24]``
SS     shift +747.1     +750.4     +17.6    -3.3     as func
TT     shift +808.0     +810.4     +11.7    -4.3     as func
FF     shift +841.6     +843.3     +4.2     -3.4     as func
====== ===== ========== ========== ======== ======== ==================================

The worst setup path at SS is the same as R17's, inside pipeline 1 from
``w_base_mask[62]`` to ``result_event[95]``. The worst hold at FF is an SRAM
input check, which the 55 ps check of d4ab981 sets. The ECO's hold repair
ended with its worst endpoint at +10.0 ps in its own view (the extraction,
with placement estimates on the nets that it changed); after the ECO's route
the final extraction reads +4.2 ps at that SRAM input.

The other figures of the sign-off are given in the following table.

============================ ==================================================
Check                        Result
============================ ==================================================
clocks                       Clock slew 57.1 ps at TT (limit 60), port register
                             skew 16.3 ps at SS (limit 47.05); mean clk
                             arrival 263.5 ps at SS, 210.2 at TT, 181.7 at FF
electrical                   No slew or capacitance pin over at any scene, the
                             worst slew 274.6 ps at SS (limit 320), the worst
                             capacitance 14.45 fF at FF (12.64 at SS); port
                             buffers pass
routing                      0 violations, 0 shorts, 0 opens over 107,746
                             signal nets (880,640 um of wire, 1,339,383 vias)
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

The release run (``--release``) was not made: the open goal fails it.

3. Project checks
=================

``make -k final_checks`` ran in a copy of R18's clone and build (every stamp
matched, so nothing was built again) beside the sign-off, and passed: clock
script SS insertion 317.5 ps, skew 72.6 ps, port register offset 17.3 ps,
FF 223.3, 50.6 and 9.2 ps (the latest SS sink is an SRAM clock pin,
``tracker.memory[6].context_ram.rows/clk``, so the figures rest on the
macro's typical view); ``check_views`` in every part, model output arcs
within 2.6 ps of flat timing at SS, TT and FF; ``check_all.sh final`` with
SLVT at 3.1% of cells and no withdrawn shape; scan shift through 8 chains
and 14,504 flops; the reset simulation in 7 phases. Each bad input failed.
``make signoff`` then ran the same scripts after its sign-off, with the same
results, and ended with exit status 0 after 12,812 s (3 h 34 min; peak
resident memory 37.4 GB): the ECO to the views took 5,094 s, the sign-off
5,307 s and the project's scripts about 39 minutes. ``SIGNOFF OPEN`` does not
fail the target.
