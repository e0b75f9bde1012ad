..
   ==========================================================================
   verification.rst : verification plan of mrt
   ==========================================================================

===========================
Arras-MRT verification plan
===========================

1. Approach
===========

Verification follows the interface specification. A reference model
(``model/mrt_model.sv``) predicts the ack events, grants and register reads from
the same inputs as the design. The self-checking testbench (``tb/mrt_tb.sv``) is
written from the interface specification, apart from the RTL. It drives the ports,
compares each output word with the model, and ends each run with ``BENCH PASS``
or ``BENCH FAIL``. It runs under Verilator at the clock periods of
``design.json``, as ten runs that take under 40 s together.

2. Testbench runs
=================

The runs are listed in the following table. Each counterexample of the Murphi
models becomes a case in one of them.

================== ============================================================ ==================
Run                Checks                                                       Figure
================== ============================================================ ==================
+test=latency      Single arrivals in each bank with empty queues and ack_ready ack_latency_cycles
                   high. Each event follows its rx transfer by exactly 7
                   cycles, and the run fails otherwise.
+test=workload     64 interleaved transfers over all banks with rx_valid and    sustained_mfps
                   ack_ready high. rx transfers are counted over a window of at
                   least 2,000 cycles that starts after the first ack event.
                   Gives the activity for power.
+test=one_bank     64 transfers in bank 0 with in-window traffic only. At least one_bank_mfps
                   one arrival every two cycles over the window.
+test=back_to_back Arrivals of one transfer in successive cycles. Duplicates,   .
                   three fragments of one new block taking one entry, base 63
                   with 64 to 126 received then 63 and 127 (base ends at 128),
                   next-block and far fragments behind a base move, generation
                   changes.
+test=overflow     Allocation, full table (the ninth block NACKed), reach (base .
                   + 127 recorded, base + 128 NACKed), fragment 64 then 0 to 63
                   (one merge event at most, cumulative 65), a held block
                   released after a base jump, a free and an allocation of one
                   entry in one cycle, STATUS occupancy.
+test=completion   Completion, late duplicates, reuse with the other            .
                   generation, stale fragments for an open transfer, a new
                   generation still at base 0 and count 0, out of range at the
                   count and at 32,767, completion freeing entries.
+test=backpressure Random ack_ready and tx_grant_ready (every event once and in .
                   order), ack_ready low for long stretches at full load (no
                   overrun, rx_ready falls), skid entries of rx, fb and tx_req.
+test=resets       rst_n alone and presetn alone in mid-traffic, both together, .
                   each at 50 ns, in each cycle of an APB access, and an access
                   in the first cycle after each reset. No ready or valid
                   output is high while the logic behind it is in reset or
                   initializing. Random start states come from the gate-level
                   runs.
+test=registers    Reset values, read-only and unmapped addresses, counter      .
                   write against increment, minimum weight written as 0, back-
                   to-back accesses without pslverr.
+test=sprayer      Weighted picks, one path at weight 1 granted every cycle,    .
                   reload without a lost cycle, each feedback kind down to the
                   minimum, no enabled path, APB write and feedback on one
                   path.
================== ============================================================ ==================

The figures are given in the following table. A figure printed by several runs is
judged at its worst, so only the workload run prints ``sustained_mfps`` and only
the latency run prints ``ack_latency_cycles``. Both goal figures rest on the
behavioural SRAM models and are estimates. Sign-off's gate-level simulation
repeats all runs on the synthesized and final netlists, so latency is also
checked on the netlist.

================== ========== ============================ ==================================
Figure             Printed by Sign-off figure              Limit
================== ========== ============================ ==================================
ack_latency_cycles latency    bench_max_ack_latency_cycles At most 7 (goal)
sustained_mfps     workload   bench_min_sustained_mfps     At least 531.0 (goal)
one_bank_mfps      one_bank   bench_one_bank_mfps          At least 531.0, checked by the run
================== ========== ============================ ==================================

3. Murphi models
================

The tracker's ordering and replay rules are model-checked before its RTL. The
two models in ``model/murphi/``, listed in the following table, are run by
``make model`` outside CI (rumur, with the generated C compiled at ``-O2
-mcx16``). Each is held at the smallest size at which requests collide, and idle
fields are left undefined to keep the state count down. A model that runs past
five minutes is cut down, and this section states what it leaves out. What the
models find, and what had to be decided to write them, goes into the
specification, section 5.

================== ======================================== ========================================
Model              Scope                                    Checks
================== ======================================== ========================================
tracker_messages.m The arrival rules for one transfer       A fragment is accepted at most once per
                   number, with fragments delivered in any  generation. The base never goes back
                   order, duplicated, and delayed across    within a generation. Completion only
                   completion and reuse with the other      with all fragments received. No fragment
                   generation. A message that a state does  of one generation is recorded in the
                   not expect is an error.                  other. No deadlock.
update_pipeline.m  Stages D, R, M, U and W cycle by cycle,  Each event, context and window equals
                   with the slot rule, both forwards, the   that of the message model handled in
                   consumed mask and crossed flag, two      order. An entry belongs to one transfer.
                   pipelines on one overflow table with its No entry stays allocated after its
                   lookup, correction, release and carry,   transfer completes. Each queued op is
                   the merge queue and merge operations.    dispatched.
================== ======================================== ========================================

4. Project scripts
==================

Checks that sign-off does not make are covered by short scripts of the project,
listed in the following table. Each is shown to fail once on a bad input before it
is relied on. The design is one flat level, so flat timing across a hierarchy does
not apply.

========================== =================== ================================== ========================
Check                      Input               Pass condition                     Bad input shown to fail
========================== =================== ================================== ========================
Scan shift                 Final netlist in    A pattern shifted through each of  A netlist with one chain
                           shift mode          the eight chains leaves with the   cut
                                               chain's inversion parity
Four-state reset (Icarus)  Final netlist, all  No control output unknown after    A netlist with one clock
                           flops unknown       each reset of 50 ns (ready and     gate enable not ORed
                                               valid outputs, pready, pslverr)    with reset
Withdrawn shape            Final netlist and   No macro of the 256x64 shape       A copy that keeps
                           the platform copy                                      fakeram_256x64
Vt mix                     Final netlist       SLVT at most 35% of cells          A netlist with all cells
                                                                                  swapped to SLVT
Clock skew and insertion   Routed database at  Insertion at most 350 ps and skew  A database without a
                           SS and FF           at most 80 ps over all clk sinks   clock tree
                                               with SRAM clock pins
Floorplan and scan targets Placed database and 52% utilization, 1.5:1, halos, pin A floorplan with one
                           flow settings       edges, macro orientation, eight    macro turned
                                               chains, signals on M1 to M7 and
                                               supply on M8 and M9
========================== =================== ================================== ========================

5. Sign-off
===========

Sign-off is the installed ``signoff`` command with ``signoff/mrt.toml``, which
includes the locked limits. The checks that apply are listed by group in the
following table. The frozen check waits for a first ECO, and the levels check does
not apply to a single flat level.

======== ======================================== ================================================
Group    Checks                                   Notes
======== ======================================== ================================================
function design, bench, coverage, mutants,        Coverage from RTL freeze, mutants from the first
         gatesim                                  landing whose testbench passes
logic    size, equiv, rtl, structure, crossings   Crossings as in the specification, section 8.1
layout   placement, macros, grid, routing,        Power from the workload run, IR at 3%
         antenna, power, ir
decks    drc, lvs                                 No class of error beyond a stock ASAP7 block's
timing   corners, parasitics, slack, clocks,      func and shift at SS and FF with 5% OCV
         electrical, sdc, constrained, exceptions
project  lock, goals, rebuilt, record             .
======== ======================================== ================================================

CI runs ``signoff run --only lock,design,bench`` at each landing, the flow through
global placement, ``signoff run --early`` on the placed database, and the
floorplan and scan target script. ``make signoff`` rebuilds the block from a clean
checkout to GDS and runs the command and the project scripts.

6. Status
=========

None of the runs in this plan has been made yet. The testbench, the reference
model, the Murphi models, the project scripts and the flow are not yet complete,
so no figure in the specification has been measured, and the block is not signed
off. Misses stand in ``tb/pending`` and ``signoff/pending`` with their figures
until they are closed.
