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

5. Next
=======

- The ECO stage's detailed route needs a process of its own without the
  timing data, so that it fits the 47 GB machine.
- The last violations stand in the 12 um strip between the band's east edge
  and the east macro column, whose pins face west, in update pipeline 2: a
  lower density there only, or a wider channel to the macros.
- Setup on routed parasitics (-291.2 ps after pass 5) is the largest miss:
  the pipelines' paths to and from the overflow table cross the band, and
  the repair at global routing leaves long nets unbuffered. The repair needs
  a slew margin for the detour that the route adds, and the plan needs these
  paths shortened (design review N1).
- The tree's leaf clusters span up to 98.6 um; a smaller cluster diameter
  would shorten the leaf wires that make the FF hold misses.
