..
   ==========================================================================
   route_g1.rst : global routing plans on run R8's repaired database
   ==========================================================================

======================================================
Run G1: layer adjustments and passes of global routing
======================================================

Run R8's first pass of detailed routing left 106,006 violations, 53% of them
on M2, where the router reaches the cells' pins, with 1,532 tracks of global
overflow left (``route_r8.rst``). Global routing gave every layer 0.25 of its
tracks as adjustment (the platform's value) and made two passes over its
overflow. Run G1 routed run R8's repaired database (``5_1_grt.odb``, 111,892
cells, after the repair of both modes) again from the start with
``route_g1_plan.tcl`` (this folder), on 4 threads each, three plans side by
side, with the flow, libraries and SDCs of commit a8702c4 (the shift SDC of
commit adc413c); commit 419fc34 then put plan e1's settings into the flow. The placement and the cells are the same in every plan.

1. Plans
========

==== ============================ ====== ======== ====== ============================
Plan Adjustment by layer          Passes Overflow Wire   Timing on global routes, func
==== ============================ ====== ======== ====== ============================
e1   M2 0.45, M3 0.30, M4 0.20,   20     0        2.20 m SS setup -193.0 ps (TNS
     M5 0.15, M6 0.10, M7 0.10                           -26.2 ns), FF hold -30.2 ps,
                                                         3,525 slew pins
e2   0.25 on every layer          20     not      .      .
                                         ended
e3   as e1                        2      938      2.15 m SS setup -48.9 ps (TNS -3.2
                                                         ns), FF hold -27.7 ps, 1,067
                                                         slew pins
==== ============================ ====== ======== ====== ============================

Plan e1's route took 1,503 s and plan e3's 602 s, each at a peak of about
5.3 GB. Plan e2 was stopped after 50 minutes, in its second round of 20
passes (the router starts the count again after it takes the non-default rule
off clock nets), to leave the memory to the detailed route of run R9; so
whether the passes alone clear the overflow was not measured.

The usage by layer of plans e3 and e1 is given in the following table, against
run R8's first route (0.25 on every layer, two passes).

===== =================== =================== ===================
Layer R8 demand (usage)   e3 demand (usage)   e1 demand (usage)
===== =================== =================== ===================
M2    625,855 (69.5%)     434,204 (67.3%)     434,603 (67.4%)
M3    823,699 (68.2%)     737,532 (66.5%)     717,012 (64.6%)
M4    643,936 (69.4%)     679,472 (72.5%)     666,579 (71.2%)
M5    485,760 (49.3%)     542,335 (48.9%)     593,394 (53.5%)
M6    462,629 (58.9%)     594,317 (57.6%)     637,338 (61.7%)
M7    181,948 (23.2%)     235,810 (22.9%)     298,452 (29.0%)
===== =================== =================== ===================

2. Diagnosis
============

M2 carries 31% less wire at its new share, and the demand moves to M5 to M7,
which have no pins and the most free tracks. With two passes 938 tracks
remain, in the north of the field over the ack merge and the dispatch and in
the southwest corner; twenty passes clear them, at 2.5% more wire. The
detours cost setup: plan e1's worst path runs inside update pipeline 2
(``u_row`` to ``w_map_low``) through an OA33 behind a buffer of fanout 35 and
an AND4 driving 26 fF at 216 ps of slew, which is for the electrical and
setup repair of the ECO stage on routed parasitics. Plan e1 was taken as the
start of run R9's detailed route (commit 419fc34 puts its settings into
``flow/mrt/setup.tcl``, used by the global routing, route estimate and ECO
stages).

3. Shift constraint
===================

The timing of the plans also showed a miss in the shift SDC of commit adc413c:
its bound on scan_en across the two clocks (``set_max_delay 941``) counts the
tester's 4 ns input delay too, so no netlist could meet it; shift setup read
-6,203.5 ps on plan e3, where scan_en reaches its 12,545 SE pins through a
chain of about 50 BUFx16f buffers (3.3 ns). Commit 2c24a34 bounds it by one
shift period (10 ns) with the trees' insertion left out, which is the setup
check of the two clocks' common edges without the difference of their trees.
On plan e3, shift setup is then +627.0 ps at SS (an APB crossing) and +2,807
ps on scan_en's worst SE pin.
