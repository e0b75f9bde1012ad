..
   ==========================================================================
   route_r11.rst : global and detailed routing of the padded band plan
   ==========================================================================

=====================================================================
Run R11: routing of run R10's clock tree with the default clock rule
=====================================================================

Run R11 continues run R10 (``route_r10.rst``) in the same clean clone, whose
placement and clock tree are those of commit 895a3b5. The clone was moved to
commit 19dabb4, in which only the global routing and detailed routing stages
differ: below the sprayer's clock gates the clock nets route by the default
rule, and detailed routing ends after pass 5. ``make global_route
MRT_THREADS=8 THREADS=8`` ran the global routing stage (synthesis ran again
and gave the same netlist, so no other stage did). The detailed routing stage
and the stages after it ran on 12 threads, alone on the machine for memory,
with the stage scripts of the same commit called directly.

1. Global routing
=================

The tree builder had given 270 nets a non-default rule, 256 of them below the
sprayer's 128 clock gates; the stage took it off those 256 (log line
``clock rules``). The first route made its 20 passes in 24 minutes 40 seconds
and left no overflow; the stage took 2,649 s in all.

============ ========= ========= ========= ========= ========= ========= =========
Layer        M2        M3        M4        M5        M6        M7        All
============ ========= ========= ========= ========= ========= ========= =========
Usage        68.90%    67.21%    72.39%    53.45%    60.40%    28.03%    57.54%
============ ========= ========= ========= ========= ========= ========= =========

Wire: 2,249,662 um on 106,152 nets. The following lines are the stage's scenes
before the repair and after it (after the touched nets were routed again).

.. code-block:: text

   before repair
   func_slow     setup   -162.5 ps, total  -102317.0 ps  hold    -58.5 ps, total     -307.2 ps
   func_fast     setup    158.9 ps, total        0.0 ps  hold    -99.4 ps, total    -1822.7 ps
   shift_slow    setup    605.2 ps, total        0.0 ps  hold    -58.5 ps, total     -307.2 ps
   shift_fast    setup    792.9 ps, total        0.0 ps  hold    -99.4 ps, total    -1822.7 ps
   max slew 6142 pins, max capacitance 7 pins
   after repair
   func_slow     setup   -134.3 ps, total   -38715.1 ps  hold     17.5 ps, total        0.0 ps
   func_fast     setup    158.9 ps, total        0.0 ps  hold    -59.4 ps, total     -241.3 ps
   shift_slow    setup    540.5 ps, total        0.0 ps  hold     17.5 ps, total        0.0 ps
   shift_fast    setup    781.0 ps, total        0.0 ps  hold    -59.4 ps, total     -241.3 ps
   max slew 3657 pins, max capacitance 9 pins

The repair added 627 buffers for slew (1,320 nets), 451 setup cells and 60
hold buffers (the stage counts 964 cells added in its hold step), 111,869
cells in all at 56.0%. A first global route of the same database with the
rule left on every tree (commit 895a3b5, stopped in its setup repair at the
end of the previous session) had read -202.7 ps and 5,843 slew pins before
repair, on 2,244,638 um of wire.

Three things stand after the repair, and each points at a cause that a later
run can fix:

- Setup. The worst paths run from update pipeline 0 to the ack merge
  (``result_valid`` to ``ack_stage.out_data[103]``, -134.3 ps) and from the
  pipelines to the overflow table and back (``w_base_mask`` to
  ``u_entry_present`` and ``entry_valid``, ``u_bank`` to ``w_map_high``).
  On the worst path two nets, of 36.8 and 34.0 fF, arrive at 363 and 429 ps
  of slew and cost about 100 ps of wire delay each: long nets across the
  band that the repair left unbuffered.
- Slew. 3,657 pins stay over 320 ps after the repair, 761 of them scan
  inputs (worst 881 ps). The repair buffers a net on its placement estimate,
  and the incremental route then gives it its real, longer route; the repair
  leaves no margin for that.
- Hold at FF, -59.4 ps: scan inputs of the overflow table
  (``entry_map[401]/SI`` from ``sprayer.path[56].weight[4]``). The capture
  flop's leaf net (``clknet_leaf_148_clk_regs``, 52 sinks) spans 90.9 um of
  half-perimeter and costs 104.6 ps of wire at FF. The tree clusters up to 50
  flops within a diameter of 60 um; 93 of the 510 nets that the tree
  builder names as leaf nets (``clknet_leaf_*`` and ``*__leaf_*``) span more
  than 60 um of half-perimeter, up to 98.6 um for a leaf of 30 flops. The hold
  repair stopped with ``RSZ-0064`` after 60 buffers.

Detailed routing was started on this database although setup misses by 14%
of the period, against the rule of judging at global routing and routing in
detail only when timing is nearly met. No database of the band plan had been
routed in detail, and the route's convergence with the padding and the
default clock rule, and the stages after it, were the open questions that
only a routed database answers.

2. Detailed routing capped at pass 5
====================================

The detailed routing stage of commit 19dabb4 ended after pass 5. On 12
threads it took 5,396 s, peaked at 47.2 GB (router's own figure) and wrote
its database with 1,737 violations.

===== ========== ======== =========== ========
Pass  Violations Time     Run R9      R9 time
===== ========== ======== =========== ========
0     76,145     18 min   73,936      28 min
1     28,883     25 min   29,620      43 min
2     28,961     22 min   29,501      40 min
3     4,831      14 min   6,280       34 min
4     2,354      5 min    3,936       26 min
5     1,737      3 min    2,674       25 min
===== ========== ======== =========== ========

.. image:: route_r11_markers.png
   :width: 400

The picture shows the global-routed cells in grey with each marker of pass 5
widened to 1 um (orange), drawn by ``route_markers.py`` in this folder and
``scripts/layout_picture.py``. Of the 1,737 markers,
1,602 lie at x 120 to 140 um, against the band's east
edge beside the east macro column (1,159 of them at y 120 to 160 um, update
pipeline 2), and 116 at x 40 to 50 um. Run R9's west cluster of 914 markers
over the sprayer's path tables is gone: no marker names a sprayer net, and
one names a clock net. By type: end-of-line keep-out 832, shorts 373,
end-of-line spacing 194, metal spacing 187, cut spacing 128, cut shorts 23;
by layer M2 551, M3 489, M4 369, M5 140, vias 151.

On this database's extracted parasitics (the ECO stage's first step) setup
misses by 291.2 ps at SS (TNS -166.4 ns), 157 ps more than on the global
routes, on the same paths: ``w_base_mask[17]`` to ``u_entry_present`` in
update pipeline 0, and ``overflow_table.entry_transfer`` and ``u_bank`` to
``w_map_high`` and ``w_map_low`` in update pipeline 2. Hold reads -46.7 ps at
FF, and 8,733 pins miss the slew limit (1,665 of them scan inputs, worst 969.9
ps), 30 the capacitance limit.

The ECO stage then stopped in its setup repair with ``GRT-0703`` (no routed
segment reaches a pin), as it had on run R6's database. The repair's
incremental global route takes each touched net's detailed wires as its
route; which net and pin it stopped on is not in the log, and that the
route's violations left the pin unreached is the likely cause, not a traced
one. A second ``detailed_route`` on the
routed database, meant to go on from pass 5, ran pin access and track
assignment again and began a first pass as from the guides; it was stopped at
20% of that pass at 40 GB. The stage cap of 21 passes is therefore restored
(commit b278223), and the route is run again to the end.

3. Detailed routing with 21 passes
==================================

The stage of commit b278223 routed the same global routes again on 12
threads. Passes 0 to 5 repeated the first route's counts exactly (the router
is deterministic at a fixed thread count), and the later passes went on as in
the following table. The stage ended after pass 20, its cap, in 14,605 s (4
hours 3 minutes), with 107 violations and a peak of 47.0 GB.

===== ========== ======== ===== ========== ======== ===== ========== ========
Pass  Violations Time     Pass  Violations Time     Pass  Violations Time
===== ========== ======== ===== ========== ======== ===== ========== ========
0     76,145     17 min   6     1,133      2 min    12    234        7 min
1     28,883     24 min   7     891        2 min    13    197        13 min
2     28,961     21 min   8     744        3 min    14    191        10 min
3     4,831      14 min   9     593        4 min    15    168        16 min
4     2,354      5 min    10    317        4 min    16    159        25 min
5     1,737      3 min    11    249        7 min    17    159        8 min
.     .          .        .     .          .        18    112        20 min
.     .          .        .     .          .        19    108        19 min
.     .          .        .     .          .        20    107        18 min
===== ========== ======== ===== ========== ======== ===== ========== ========

From pass 12 the count falls by a few percent a pass and each pass takes
longer; the route ended at the cap, not converged, short of clean. After pass 15, 145 of the 168 markers lie in
one spot, x 120 to 130 um and y 120 to 160 um, the band's east edge in
update pipeline 2; 72 are end-of-line keep-out, 42 metal spacing and 25
shorts, on M2 (71), M3 (52) and M4 (30) most. After pass 20, 91 of the 107
stand in the same spot; 48 are end-of-line keep-out, 25 metal spacing and 15
shorts, on M2 (48), M3 (29) and M4 (16) most.

After pass 11 the 249 markers are shorts 51, end-of-line keep-out 110,
end-of-line spacing 26, metal spacing 47 and cut spacing 15, on M2 (89), M3
(89) and M4 (44) most. The router's memory stood at 35.8 GB, its peak at
47.0 GB in pass 1.

4. ECO on the 21-pass route
===========================

The ECO stage of commit ebd5290 ran on the 21-pass database on 12 threads.
On its extracted parasitics setup read -292.9 ps at SS (TNS -166.2 ns), hold
-46.6 ps at FF, and 8,752 pins missed the slew limit, 30 the capacitance
limit. Its setup repair, which now keeps every buffer, ran through without
``GRT-0703``: 561 buffers and 1,026 resized cells (961 of them to a faster
Vt) brought setup to -40.3 ps on its own estimates, with 6 endpoints left
(``RSZ-0062``); the hold repair's 280 buffers brought hold to +10.0 ps. The
ECO added 1,014 cells, changed 2,044 and routed 4,379 nets again. Its
detailed route then ran out of memory: the stage holds the timing data with
the extracted parasitics (12.8 GB before the route), and the router had
grown to 46.6 GB at 20% of its first pass with 21 GB of swap in use. It was
stopped there, so no ECO database, finish, GDS or sign-off came of run R11,
and the slack after the ECO's route is not known. Whether the ECO's route
keeps the untouched wires was not seen either: it ran pin access again on
3,348 pins and showed no violation at 10% and 20% of its first pass.

5. The ECO's route in a process of its own
==========================================

The ECO stage of commit ebd5290 was run again on the same database, split
into a repair process and a route process that reads the technology and the
repaired database alone, with the route keeping the wires of the nets that
the repair had not touched (12 threads). The repair gave the same result as before (1,014 cells added,
4,379 nets to route again) in 755 s. The route kept the wires of the other
nets, and its first pass still grew as fast as it went: 26.9 GB at 10% and
46.2 GB at 20% of the pass, against 15.0 and 26.0 GB at the same points of
the routing stage's first pass from the guides. It was stopped with 16 GB
of swap in use. On 6 threads the same route stood at 24.3 GB at 10% of the
pass, and with glibc held to two malloc arenas (``MALLOC_ARENA_MAX=2``) at
23.3 GB short of 10%, so neither the thread count nor heap fragmentation
accounts for it. A route that keeps a routed database's wires does not fit
the machine.

Commit b53d5ec therefore routes the whole block again after the ECO: the
repair process removes every wire and keeps the global routes, and the
route process routes from them as the routing stage does. The routing stage
itself now stops after pass 5, since its database only gives the ECO its
parasitics: setup on the extracted parasitics of the pass-5 and the 21-pass
route differed by 1.7 ps (sections 2 and 4).

6. Final, GDS and sign-off of the 21-pass route
===============================================

The 21-pass route, without the ECO, went through the final stage of commit
b53d5ec (fill, DEF, netlist, extraction; 341 s), the GDS (35 s, after commit
4ffff65 let the DEF rewrite pass the router's 250,465 patch rectangles), the
views, and ``signoff run signoff/mrt.toml -j 12`` with the configuration of
commit ebd5290. The sign-off's routing
check, which reads the router's markers tile by tile, had not ended after 38
minutes and was stopped to give the ECO's route the memory, so the run has no
verdict line. Every other check ended, as in the following table.

================ ========================================== ==========================
Check            Run R11, 21-pass route, no ECO              Run R6
================ ========================================== ==========================
drc              No judged marker on 94 of 468 windows;     45,529 markers
                 71,625 in 15 rules that stock blocks break
                 too; fails only on its pending row
lvs              11 shorts                                  2,159 shorts
slack, setup SS  -292.9 ps, 2,716 of 26,642 endpoints,      -650.3 ps, 5,598
                 TNS -166.2 ns                               endpoints
slack, setup TT  -52.4 ps, 11 endpoints                     -269.6 ps
slack, hold      -46.6 ps at FF, -13.2 ps at TT, met at SS  -115.7 ps func FF,
                 (func and shift alike, 9 endpoints at FF)  -234.7 ps shift SS
electrical       slew 8,724 pins at SS, 2,063 at TT, 1,140  16,422 slew pins at SS,
                 at FF (worst 969.9 ps); capacitance 28 to  20 to 22 capacitance
                 30 pins (worst 59.1 fF against 46.08)
clocks           port register skew 54.8 ps (limit 47.05),  80.9 ps, 177 registers;
                 9 of 402 registers; clock slew at TT       163.6 ps at 765 pins
                 287.0 ps (limit 60) at 431 of 12,508 pins
crossings        fails: core_ready leaves a merged flop     passed
power, ir        pass; 136 mW, IR 1.90% VDD, 2.56% VSS      136.96 mW, 1.47%
                 (estimates on the SRAM models)
================ ========================================== ==========================

.. image:: route_r11.png
   :width: 400

The GDS of the 21-pass route with every layer, drawn by
``scripts/gds_picture.py`` (the script of ``make gds_picture``) 500 pixels
wide.

Equivalence, the bench on both netlists, coverage, mutants, gate-level
simulation, grid, macros, placement, parasitics, corners, constraints,
exceptions and SDC pass. Lock is not applicable in the clone, which has no
locked limits beside it.

The crossings check found the APB bridge's ``core_ready`` synchronizer fed
from ``sprayer.feedback_stage.in_ready_reg``: synthesis merged
``regs.core_ready_reg`` into it, since both take ``init_done`` one cycle late
once the feedback stage's output is never stalled (the shared feedback
adjuster of commit 120cd06). The configuration now names the merged flop
in the crossing, with that reason. The worst clock slew and the hold misses
lie on the overflow table's flops, and the tree's leaf nets span up to 98.6
um (section 1). The port-register skew is that of the ack merge's output
registers.

7. ECO routed from the guides
=============================

The ECO's repaired database of section 5 had its wires removed, as the
repair process of commit b53d5ec does, and the route process of that
commit routed it from the guides on 12 threads, in a clean clone of commit
b53d5ec with the build of this run. For time, the route was capped at pass 5
(``-droute_end_iter 5``; the stage has 21 passes). Final, GDS and views
followed with that commit's scripts, and the sign-off with the configuration
of commit 288d218.

===== ========== ======== ===========
Pass  Violations Time     Memory
===== ========== ======== ===========
0     81,735     18 min   40.1 GB
1     31,668     25 min   41.5 GB
2     31,069     21 min   41.1 GB
3     5,452      14 min   39.0 GB
4     3,061      6 min    37.3 GB
5     2,284      4 min    37.0 GB
===== ========== ======== ===========

The route took 5,285 s with a peak of 46.6 GB, and its counts run a little
above those of the routing stage's passes on the unrepaired cells (76,145 and
1,737 after passes 0 and 5). The markers stand where the routing stage's did.

.. image:: route_r11_eco_markers.png
   :width: 400

The 2,284 markers after pass 5 of the ECO's route over the final database
(``route_markers.py`` and ``scripts/layout_picture.py``).

The following lines are the final stage's scenes on the extracted
parasitics, with 112,883 cells at 56.3%.

.. code-block:: text

   func_slow     setup   -212.5 ps, total   -42719.4 ps  hold     21.8 ps, total        0.0 ps
   func_fast     setup    102.0 ps, total        0.0 ps  hold      2.5 ps, total        0.0 ps
   shift_slow    setup    645.6 ps, total        0.0 ps  hold     21.8 ps, total        0.0 ps
   shift_fast    setup    799.8 ps, total        0.0 ps  hold      2.5 ps, total        0.0 ps
   max slew 6994 pins, max capacitance 13 pins

Against the 21-pass route without the ECO, setup improved by 80.4 ps and its
total from -166.2 to -42.7 ns, hold is met in both modes at both corners,
and 1,758 fewer pins miss the slew limit. The repair's own estimate had been
-40.3 ps: the new route of the whole block moves the long nets again. The
worst path now runs from ``update[2].pipeline.u_bank[2]_reg`` through the
overflow table's lookup back to ``update[2].pipeline.w_map_high[63]_reg``,
with two long nets (fanout 12 and 38, 111 and 169 ps of wire, 335 and 509
ps of slew) in 1,024 ps from the flop's output: the path across the band of
design review N1.

The sign-off ran on the ECO's database with every check but the bench,
coverage and mutants (the RTL and bench are those that passed in section 6)
and the routing check (``--only``; 3,168 s). Its verdict line reads
``SIGNOFF FAIL``, from the goals, which take their figures from the bench
that was left out; the checks are in the following table.

================ ==============================================================
Check            Run R11 after the ECO (route capped at pass 5)
================ ==============================================================
equiv, rtl,      pass: the ECO's netlist equals the synthesized one and the
gatesim          RTL, and the bench passes on it
crossings        pass, 9 of 9, with the merged core_ready flop named (commit
                 288d218)
drc              79 markers in 6 judged rules on 94 of 468 windows (M4.S.2 42,
                 M5.S.2 16, V4.S.1-2-3 13), at the router's open violations
lvs              111 shorts, VDD and VSS among them
slack            setup SS -212.5 ps, 935 of 26,642 endpoints, -42.7 ns; the
                 other 41 items pass: setup at TT and FF, and hold in both
                 modes at every corner
electrical       slew 6,941 pins at SS, 1,679 at TT, 1,057 at FF (worst 875.5
                 ps, a scan input); capacitance 12 to 13 pins (worst 55.9 fF)
clocks           port register skew 53.9 ps (limit 47.05), 9 of 402; clock
                 slew at TT 290.4 ps (limit 60) at 443 of 12,508 pins
power, ir        pass: 136.5 mW at TT on the workload, IR 2.56% (estimates
                 on the SRAM models)
================ ==============================================================

Design, size, structure, grid, placement, macros, parasitics, corners,
constrained, exceptions and SDC pass as well.

8. Next
=======

- Setup is the largest miss (-212.5 ps after the ECO), on the paths between
  the update pipelines and the overflow table across the band, each with a
  few long nets of high fanout. The table is small, 691 cells and 251.9 um2
  in run R10's placement, but the placer spreads it over x 50 to 136 um and
  y 22 to 168 um (5th to 95th percentile of its cells), between the four
  pipelines that read it. The plan must shorten these paths (design review
  N1): the table kept compact at the pipelines' centre with the band moved
  off it, its lookups registered, or its state copied beside each pipeline.
- The ECO stage now routes the whole block again, so ``make signoff`` spends
  about 5.5 hours in detailed routing (88 minutes for the routing stage's six
  passes and some 4 hours for the ECO's 21). The residue at the band's east
  edge sets that time, since the last passes clear it slowly: a lower density
  there only, or a wider channel to the east macros, judged by passes 0 to 5.
- The global routing stage estimates wires 1.25 times heavier at SS from
  commit 9d362f2 (run E1), and the clock tree has smaller leaf clusters from
  commit 5d4f145 (run C4); neither is routed yet.
