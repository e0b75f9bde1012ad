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
``design.json``, as eleven runs that take under 40 s together.

The model checks every event exactly only when nothing else of its transfer is in
flight. Behind another arrival of the same transfer it accepts any base between
the run of directly set fragments and the full run, and when several allocations
meet it takes NACK or acceptance from the design. The directed cases of section
2.3 therefore also check their outcomes and cumulative sequences against fixed
values.

2. Testbench runs
=================

2.1 Runs
--------

The runs are listed in the following table.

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
                   base 63 with 64 to 126 received then 63 and 127 (base ends
                   at 128), next-block, far and beyond fragments right behind a
                   base move, carried bits next to another transfer of the same
                   pipeline, generation changes.
+test=overflow     Allocation, full table (the ninth block NACKed), reach (base .
                   + 127 recorded, base + 128 NACKed), fragment 64 then 0 to 63
                   (one merge event at most, cumulative 65), held blocks
                   released after a base jump, arrivals behind a release, a
                   free and allocations in the same and the next cycle, two
                   pipelines allocating one freed entry, STATUS occupancy.
+test=completion   Completion, late duplicates, reuse with the other            .
                   generation, stale fragments for an open transfer, a new
                   generation still at base 0 and count 0, a copy that outlives
                   the next use, out of range at the count and at 32,767,
                   completion freeing entries.
+test=backpressure Random ack_ready and tx_grant_ready (every event once and in .
                   order), ack_ready low for long stretches at full load (no
                   overrun, rx_ready falls), skid entries of rx, fb and tx_req.
+test=resets       rst_n alone and presetn alone in mid-traffic, both together, .
                   each at 50 ns, in each cycle of an APB access, and an access
                   in the first cycle after each reset. No ready or valid
                   output is high while the logic behind it is in reset or
                   initializing. A write ends with pslverr when its access
                   phase comes more than 1 ns after rst_n falls. Every path is
                   written with its enable set before the last rst_n pulse and
                   reads 0x00010000 after it. Random start states come from the
                   gate-level runs.
+test=registers    Reset values, read-only and unmapped addresses, counter      .
                   write against increment, minimum weight written as 0, back-
                   to-back accesses without pslverr.
+test=sprayer      Weighted picks, one path at weight 1 granted every cycle,    .
                   reload without a lost cycle, each feedback kind down to the
                   minimum, no enabled path, APB write and feedback on one
                   path.
+test=random       32 transfers of random length and generation in random       .
+seed=2            order with duplicates, ack_ready and tx_grant_ready at 75%,
                   gaps in rx_valid, transmit traffic and feedback.
================== ============================================================ ==================

2.2 Figures
-----------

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

2.3 Directed cases
------------------

Each counterexample of the Murphi models (F0 to F4, section 3.2) and each finding
of the second design review (C1 to C6) has a directed case, given in the following
table with the label that its checks print. The cases of the update pipeline are
timed by cycle at ``UPDATE_PIPES`` = 4. Arrivals sent one after another reach
dispatch in successive cycles, and a bank takes three of them before the slot rule
holds the fourth, which then waits in the bank queue. The stage of each op was
read from a trace of a copy of the RTL. The cases use banks 0 to 3, which keep
their pipelines at 8, apart from bank 7 in case F4, which then has a pipeline of
its own. The runs have been made at 4 only.

==== ================================================================ ============ ===============
Case Situation driven                                                 Run          Label
==== ================================================================ ============ ===============
F0   Use of generation 0 complete, use of generation 1 complete, then completion   F0
     a late copy of generation 0. It reopens the transfer, and the
     next use loses its fragment 1 as a duplicate.
F1   Base 0 with 1 to 63 received, then 0 and 130 in successive       back_to_back F1
     cycles (130 recorded, later base 131). The same with 2 to 63
     (130 NACKed), with 64 (set in the window, cumulative 64 then 65)
     and with 192 (NACKed).
F2   Base 0 with 1 to 63, 64 and 70 received, then 0, 65 and 66 in    overflow     F2, C1
     successive cycles. Cumulative 64, 64 and 64, then one merge
     event to 67. Held 64 sent right behind 0, and moved 70 sent two
     cycles behind 0, are duplicates.
F3   Table full, ta:10 empties the entry of ta:80 in W. An allocation overflow     F3
     of another pipeline in U in the same cycle is NACKed, and one in
     the next cycle takes the entry.
F4   Transfer with 70 held gets 0, then another transfer of the same  back_to_back F4
     pipeline (same bank, then bank + 4), then 65, in successive
     cycles. The other transfer's sack stays empty.
C1   Base 0 with 1 to 63 and 70 held, then 0, 65, 66, 67 and 68 sent  overflow     C1
     one after another, the first three in successive cycles (base
     64, then 69 and 71). The same with 64 also held (base 67 after
     the merge).
C2   Stale fragment of generation 0 in an open generation 1. A        completion   C2
     transfer opened by fragment 5 of generation 0 (base 0, count 0)
     gets a late generation 1 fragment, alone, right behind, and
     after a reuse. The fragment is stale and fragment 5 is kept.
C3   Base 63, 127, 1 and 95 with the next 63 received, then the base  back_to_back C3
     and base + 64 in successive cycles (base 63 ends at 128).
C4   Table full, ta:10 empties its entry in W while ta:90 is in M.    overflow     C4
     ta:90 and an arrival in pipeline 3, then in pipeline 0, both
     allocate in the next cycle, and the lower pipeline takes the
     entry. Also ta:90 right behind ta:10, which sets the entry being
     emptied and keeps it.
C5   rst_n asserted at a random point of a clk cycle in mid-traffic   resets       C5, rst_n round
     with random ack_ready. presetn asserted at every pclk edge of an
     APB write and just before it. Registers keep the old or the new
     value, and no request is repeated.
C6   Write, read, write, read and read without an idle cycle.         resets,      C6
                                                                      registers
==== ================================================================ ============ ===============

2.4 Faults shown to be found
----------------------------

Each directed case of the tracker was run against a copy of the RTL with the
fault that its finding describes, built with Verilator outside sign-off. The real
RTL passes the same runs. The bench ends a run at its tenth error, so where an
earlier case fails first, the run was repeated with a copy of the bench without
that limit. The first failure of each run is given in the following table.

==== ============================================= ============ ===================================================
Case Fault in the RTL copy                         Run          First failure
==== ============================================= ============ ===================================================
C1   W does not add the bits that the previous W   overflow     Transfer 3 (R1) sequence 8: sack a000000000000000,
     released (no carry)                                        expected e000000000000000. With the error limit
                                                                lifted in a copy of the bench, transfer 70 (C1)
                                                                sequence 65: sack 0000000000000002, expected
                                                                0000000000000043, and base 64 where 67 is expected
C1   Lookup and allocation by blk(base) + 1, not   back_to_back Transfer 234 (F1) sequence 66: duplicate, expected
     by the fragment's own block                                accepted, because 130 was recorded as 66. Base 66
                                                                where 131 is expected
C2   No generation check for an open transfer      completion   Transfer 160 sequence 1 of generation 1: no flag,
                                                                expected stale
C2   Open flag replaced by a non-zero context word completion   Transfer 168 sequence 4: sack 0000000000000010,
                                                                expected 000000000000001e. With the error limit
                                                                lifted, transfer 16 (C2) sequence 3 of generation
                                                                1: no flag, expected stale
C3   Crossed flag ignored, so U chooses between    back_to_back Transfer 100 (C3) sequence 127: cumulative 64
     blk and blk + 1 only                                       outside 128..128
C4   Frees of W not forwarded to the lookup in M   overflow     C4 higher pipeline finds the table full: transfer
                                                                1051 outcome ACCEPT_OVERFLOW, expected NACKED
F3   An entry that W empties is free in the same   overflow     F3 allocation in the cycle of the free: transfer
     cycle                                                      1043 outcome ACCEPT_OVERFLOW, expected NACKED
F4   Carry used without the transfer compare       back_to_back Transfer 331 (F4) sequence 1: sack
                                                                0000000000000010, expected 0000000000000000
==== ============================================= ============ ===================================================

2.5 Surviving mutants
---------------------

The mutants check of sign-off, as run in CI (``signoff run signoff/mrt.toml --only
lock,design,bench,mutants``), caught 90% of its mutants with the bench before the
checks of this section were added. The seven survivors are given in the following
table with the mutant numbers of the check's list. A mutant is called equivalent
here when no input sequence can change any output.

====== =========================== ================================================== ===========================
Mutant Change                      Why it survives                                    Test added
====== =========================== ================================================== ===========================
1      mrt_window_ram.sv line 44,  Equivalent. A bank is never read and written in    None possible
       ``!write`` stuck at 1, so a one cycle (slot rule, specification section 3).
       write also loads            The depth select is used only by the op in M, and
       select_high                 that op's read at the edge before has loaded it in
                                   the design and in the mutant alike. A select
                                   loaded by a write is loaded again by the next read
                                   before it is used.
3      mrt_sprayer.sv line 246,    Identical to the RTL, whose reset value is already Added to resets. Every path
       the reset value of          0 (PATHi resets to 0x00010000), so no input can    enabled before the last
       path[26].enabled stuck at 0 tell them apart. A lost reset of the same flop was rst_n pulse must read
                                   not caught either, because no run enabled path 26  0x00010000 after it, which
                                   before an rst_n pulse.                             catches the lost reset
8      mrt_tracker.sv line 205,    Equivalent. Pipeline 2 takes bank 6's data in that None possible
       read_lane stuck at 0 in     M cycle. Bank 2's held read data and depth select
       memory[2].read_here, so     are loaded again by its own next read before M
       bank 2 is also read when    uses them. A write to bank 2 in the same cycle
       pipeline 2 reads bank 6     keeps its write enable and row. Only an extra
                                   macro read remains.
24     mrt_dispatch.sv line 243,   Only the order in which the two banks of a         None, left listed
       tie term of take_second     pipeline are served changes. The slot rule still
       stuck at 0, so the lower    stops the lower bank after three ops, so the upper
       bank of a pipeline wins     bank is served a few cycles later. The interface
       every tie                   specification (section 4.4) leaves the order of
                                   ack events of different transfers free, and gives
                                   no latency or rate per bank under contention. The
                                   turns of specification section 5.5 are not a port
                                   requirement.
96     mrt_ack_merge.sv line 65,   It changes only which waiting pipeline is picked   None, left listed
       ``|grant`` stuck at 1, so a after a cycle without a pick (a stalled ack output
       cycle without a pick        or no result), and so the order of the events that
       returns the round-robin     follow. The events of one transfer come from one
       pointer to pipeline 0       result FIFO and keep their order. The order of ack
                                   events of different transfers is free (interface
                                   specification, section 4.4).
103    mrt_dispatch.sv line 203,   Equivalent. Until init_done no bank has work.      None possible
       init_done stuck at 1 in     rx_ready is held low, and the rx input stage, bank
       bank_ready                  queues, merge queues and pipelines are empty from
                                   the reset that started the sweep. No bank level
                                   other than none exists, so no op is issued.
109    mrt_apb_bridge.sv line 61,  The core answers well within that pclk cycle, in   Added to R6 in resets. A
       acknowledge_synced stuck at about 6.6 ns, so normal accesses end with the      write whose access phase
       1 in finish, so an access   right data, two pclk cycles early. The interface   comes more than 1 ns after
       ends one pclk cycle after   specification gives the access length only as      rst_n falls must end with
       its request rises           about six cycles.                                  pslverr, as interface
                                                                                      section 8 requires
====== =========================== ================================================== ===========================

Mutants 24 and 96 change only arbitration orders that the interface specification
leaves free. A check of those orders would test the implementation rather than the
ports, and it could fail on a later RTL that keeps the port behaviour but
arbitrates in another order, so both stay as survivors.

Each mutant was switched on by a plusarg in a copy of the RTL outside the
repository, one at a time. For mutant 3 the copy drops the reset of path 26's
enable, because the stated change leaves the RTL as it is. The copy and the bench
were built with Verilator 5.046 outside sign-off, and every mutant ran all eleven
runs. A wrapper, also outside the repository, hashed every output port in
every clk and pclk cycle. Each hash was compared with that of the same copy with
no mutant on, which passed all eleven runs. The results are given in the following
table.

====== =========== ========================================================== =============================
Mutant Runs failed First failure                                              Outputs against no mutant
====== =========== ========================================================== =============================
1      None        .                                                          Identical in all eleven runs
3      resets      cycle 54612 tx_req_ready high in reset or initialization,  .
                   because path 26 stays enabled at the end of the sweep.
                   Then rst_n after APB steps: STATUS no_path 0, expected 1,
                   and PATH26 reads 01010000, expected 00010000
8      None        .                                                          Identical in all eleven runs
24     None        .                                                          Differ in workload,
                                                                              completion, backpressure,
                                                                              resets and random.
                                                                              sustained_mfps stays 1,062.7
96     None        .                                                          Differ in overflow,
                                                                              completion, backpressure,
                                                                              resets and random
103    None        .                                                          Identical in all eleven runs
109    resets      R6 step 1: rst_n fell 10.6 ns before the access phase,     .
                   write ended without pslverr. Steps 2 and 3 (5.7 and 3.2 ns
                   before) fail the same way
====== =========== ========================================================== =============================

The identical outputs of mutants 1, 8 and 103 agree with the reasoning above but do
not prove it. The mutants check has not been run again with the new checks.

3. Murphi models
================

3.1 Models
----------

The tracker's ordering and replay rules are model-checked before its RTL. The
two models in ``model/murphi/``, listed in the following table, are run by
``make model`` outside CI (rumur, with the generated C compiled at ``-O2
-mcx16``). Each is held at the smallest size at which requests collide, and idle
fields are left undefined to keep the state count down. A model that runs past
five minutes is cut down. What the models find, and what had to be decided to
write them, goes into the specification, section 5.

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
                   consumed mask and crossed flag, one      order. An entry belongs to one transfer.
                   pipeline on the overflow table with its  No entry stays allocated after its
                   lookup, correction, release and carry,   transfer completes. Each queued op is
                   the merge queue and merge operations.    dispatched.
================== ======================================== ========================================

The sizes of the models and what they leave out are given in the following table.
Neither model holds the path, ECN, length or entropy of a fragment, the population
count, the counters or the sprayer.

================== ================================================ ================================================
Model              Sizes                                            Left out
================== ================================================ ================================================
tracker_messages.m Window of 2 fragments, reach of one block past   The update pipeline and its forwarding (one
                   it, 2 overflow entries, 5 fragments per use. One arrival or merge operation at a time), rule 5
                   transfer in full, and a second one that only     (an honest sender never sends at or past its
                   takes and frees entries. The network holds at    count), the sequence limit of 32,767, the merge
                   most one copy of each generation and sequence.   queue depth, credits and rates. Ack events
                                                                    reach the sender at once and in order.
update_pipeline.m  One pipeline and one bank with two rows. Window  The bank queue (a descriptor is offered only
                   of 4 fragments, reach of one block past it, 2    when D can issue it), result credits (a stall
                   overflow entries, and a second run with 1.       input holds D instead), a merge queue deeper
                   Transfer 0 sends 0 to 7 (7 last) of generation 0 than two rows, the count compare of rule 5,
                   and 0 and 4 of generation 1. Transfer 1 sends 0  the sequence limit, a second pipeline on the
                   and 8 of generation 0.                           table, and a liveness search (drain is shown
                                                                    by the progress of merge chains).
================== ================================================ ================================================

The table allocates only entries that are free in its registered state, so an
entry that W empties is free from the next cycle, as in the RTL. With two entries
and this traffic the table is never full while W empties an entry, so
``model/run_models.sh`` also runs ``update_pipeline.m`` with one entry, which
reaches that cycle. Run with one entry and without the allowance for a NACK in
that cycle in its sequential model, it stops at "event outcome differs" after
539,366 states.

3.2 Counterexamples
-------------------

The counterexamples of the models are given in the following table with the rule
that settled each. Each has a directed case in section 2.3.

==== ================= ====================================================== ===============================
Case Model             Situation                                              Rule
==== ================= ====================================================== ===============================
F0   tracker_messages  A copy of a fragment outlives the next use of its      Interface specification, 4.1
                       transfer number and is taken for the use after that.
F1   update_pipeline   A fragment 128 to 191 past the base of M lies in the   Specification, 5.2
                       reach once the previous U has moved the base over its
                       position.
F2   update_pipeline   An arrival right behind a W that moved bits in stops   Interface specification, 4.3,
                       its base short of them, and a merge operation moves    specification, 5.3 and 5.4
                       it on.
F3   update_pipeline   An allocation meets a free of the only free entry in   Specification, 5.3
                       one cycle.
F4   update_pipeline   Bits carried from one W reach the next W of another    Specification, 5.3
                       transfer.
==== ================= ====================================================== ===============================

3.3 Results
-----------

The last run of ``sh model/run_models.sh`` (two threads each) gave the results in
the following table.

========================= ========== ======= ======================================
Check                     States     Seconds Result
========================= ========== ======= ======================================
tracker_messages          1,381,024  140     No error found
update_pipeline           6,450,000  178     No error found
update_pipeline_one_entry 4,145,402  95      No error found
========================= ========== ======= ======================================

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

The eleven runs of section 2, with the checks of section 2.5, pass at
``UPDATE_PIPES`` = 4 under ``signoff run signoff/mrt.toml --only
lock,design,bench -j 2``, with the figures in the following table. Coverage,
mutants and gate-level simulation were not part of that run, and the block is not
signed off. The results of the Murphi models are those
of section 3.3. Misses stand in ``tb/pending`` and ``signoff/pending`` with their
figures until they are closed, and the bench has none.

======================= =========== ========
Figure                  Value       Run
======================= =========== ========
ack_latency_cycles      7           latency
sustained_mfps          1,062.7     workload
one_bank_mfps           531.3       one_bank
Simulation of all runs  2.4 s       All
======================= =========== ========
