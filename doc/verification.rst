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
``design.json``, as twelve runs that take under 40 s together.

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

===================== ============================================================ ====================
Run                   Checks                                                       Figure
===================== ============================================================ ====================
+test=latency         Single arrivals in each bank with empty queues and ack_ready ack_latency_cycles
                      high. Each event follows its rx transfer by exactly 7
                      cycles, and the run fails otherwise.
+test=workload        64 interleaved transfers over all banks with rx_valid and    sustained_mfps
                      ack_ready high. rx transfers are counted over a window of at
                      least 2,000 cycles that starts after the first ack event.
                      Gives the activity for power.
+test=one_bank        64 transfers in bank 0 with in-window traffic only. At least one_bank_mfps
                      one arrival every two cycles over the window.
+test=one_bank_merges 64 transfers in bank 0, each holding back fragment h until   one_bank_merges_mfps
                      h + 1 to h + 64 have arrived, so that its base jumps a whole
                      window onto a fragment of the overflow table. One jump and
                      one merge event in each round of 64 arrivals, arrivals and
                      merges together at least 531.0 M/s (section 2.7).
+test=back_to_back    Arrivals of one transfer in successive cycles. Duplicates,   .
                      base 63 with 64 to 126 received then 63 and 127 (base ends
                      at 128), next-block, far and beyond fragments right behind a
                      base move, carried bits next to another transfer of the same
                      pipeline, generation changes.
+test=overflow        Allocation, full table (the ninth block NACKed), reach (base .
                      + 127 recorded, base + 128 NACKed), fragment 64 then 0 to 63
                      (one merge event at most, cumulative 65), held blocks
                      released after a base jump, arrivals behind a release, a
                      free and allocations in the same and the next cycle, two
                      pipelines allocating one freed entry, four pipelines
                      allocating in one cycle with eight and with two entries
                      free, STATUS occupancy.
+test=completion      Completion, late duplicates, reuse with the other            .
                      generation, stale fragments for an open transfer, a new
                      generation still at base 0 and count 0, a copy that outlives
                      the next use, out of range at the count and at 32,767,
                      completion freeing entries.
+test=backpressure    Random ack_ready and tx_grant_ready (every event once and in .
                      order), ack_ready low for long stretches at full load (no
                      overrun, rx_ready falls), skid entries of rx, fb and tx_req.
+test=resets          rst_n alone and presetn alone in mid-traffic, both together, .
                      each at 50 ns, in each cycle of an APB access, and an access
                      in the first cycle after each reset. No ready or valid
                      output is high while the logic behind it is in reset or
                      initializing. A write ends with pslverr when its access
                      phase comes more than 1 ns after rst_n falls. Every path is
                      written with its enable set before the last rst_n pulse and
                      reads 0x00010000 after it. Random start states come from the
                      gate-level runs.
+test=registers       Reset values, read-only and unmapped addresses, counter      .
                      write against increment, minimum weight written as 0, back-
                      to-back accesses without pslverr.
+test=sprayer         Weighted picks, one path at weight 1 granted every cycle,    .
                      reload without a lost cycle, each feedback kind down to the
                      minimum, no enabled path, APB write and feedback on one
                      path. On all 64 paths: write and read-back, grants with
                      credit reloads (back to back, with request gaps and with
                      grant backpressure), half the paths disabled, each
                      feedback kind at four pairs of limits, and weights of 0
                      to 3 with each kind followed by grants.
+test=random          32 transfers of random length and generation in random       .
+seed=2               order with duplicates, ack_ready and tx_grant_ready at 75%,
                      gaps in rx_valid, transmit traffic and feedback.
===================== ============================================================ ====================

2.2 Figures
-----------

The figures are given in the following table. A figure printed by several runs is
judged at its worst, so only the workload run prints ``sustained_mfps`` and only
the latency run prints ``ack_latency_cycles``. The goal figures rest on the
behavioural SRAM models and are estimates. Sign-off's gate-level simulation
repeats all runs on the synthesized and final netlists, so latency is also
checked on the netlist.

==================== =============== ============================ ==================================
Figure               Printed by      Sign-off figure              Limit
==================== =============== ============================ ==================================
ack_latency_cycles   latency         bench_max_ack_latency_cycles At most 7 (goal)
sustained_mfps       workload        bench_min_sustained_mfps     At least 531.0 (goal)
one_bank_mfps        one_bank        bench_one_bank_mfps          At least 531.0, checked by the run
one_bank_merges_mfps one_bank_merges bench_one_bank_merges_mfps   At least 531.0 (goal of
                                                                  ``signoff/mrt.toml``), missed
==================== =============== ============================ ==================================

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

Sign-off draws its own sample of mutants for each RTL. After the timing rework of
the RTL, the mutants check (``signoff run signoff/mrt.toml --only
lock,design,bench,mutants``) caught 25 of 30 mutants (83.3%, limit 85%) with a
bench that did not yet check pslverr after an rst_n assertion or the path table
after the last rst_n pulse of the resets run. Its ten
survivors are given in the following table with the mutant numbers of that list.
A mutant is called equivalent here when no input sequence can change any output.
The results on the current RTL and bench are given in section 2.7.

====== ============================= ================================================ ===========================
Mutant Change                        Why it survives                                  Test added
====== ============================= ================================================ ===========================
1      mrt_window_ram.sv line 44,    Equivalent. A bank is never read and written in  None possible
       ``!write`` stuck at 1, so a   one cycle (slot rule, specification section 3).
       write also loads              The depth select is used only by the op in M,
       select_high                   and that op's read at the edge before has loaded
                                     it in the design and in the mutant alike.
9      mrt_tracker.sv line 205,      Equivalent. Bank 2's held read data and depth    None possible
       read_lane stuck at 0          select are loaded again by its own next read
                                     before M uses them. Only an extra macro read
                                     remains.
10     mrt_clock_gate.sv line 19,    Not equivalent. The credit registers then load   Sprayer sweep with every
       ``enable | reset`` stuck at   in every cycle, and their D path does not hold   path enabled at weights 2
       1 in the credit gate of       the value. A path that is not picked while       to 5, grants against the
       path 39                       others have credit counts down by one each       model
                                     cycle, and it reloads in idle cycles, so its
                                     share of the grants changes. No run enabled
                                     path 39 with a weight above 1.
21     mrt_overflow_table.sv line    Bit 2 of the count is reached only when four     Four allocations in one
       211, bit 2 of the grant       pipelines allocate in one cycle. Arrivals reach  cycle, overflow run (A4)
       count stuck at 0              U one per cycle unless bank queues hold them,
                                     and no case lines up four new-block arrivals.
29     mrt_sprayer.sv line 369,      Probably equivalent. The match changes the       Sprayer sweep: weights 0
       loss and timeout match stuck  result only where no other item matches, which   to 3 on every path, each
       at 1 for has_weight of path   is kind 4 to 7. The table clock of a path runs   kind, then grants. Still
       47                            only for an APB write or a word of kind 0 to 3,  survives
                                     so that branch is never loaded.
96     mrt_sprayer.sv line 411,      No run wrote path 18 and read it back with a     Sprayer sweep: every path
       enable_write[18] stuck at 0   value other than its reset value                 written and read back
97     mrt_sprayer.sv line 359,      Probably equivalent, as for mutant 29. Loss      Sprayer sweep: every kind
       clean match stuck at 1 for    and timeout words on every path leave the        on every path. Still
       the weight of path 47         weights as the model has them, so the stuck      survives
                                     match does not override a true one, and kinds 4
                                     to 7 never clock the table.
98     mrt_ack_merge.sv line 65,     Changes only which waiting pipeline is picked    None, left listed
       ``|grant`` stuck at 1         after a cycle without a pick. The order of ack
                                     events of different transfers is free
                                     (interface specification, section 4.4).
103    mrt_sprayer.sv line 351,      The ECN clamp was never reached on path 31. It   Sprayer sweep: ECN near
       weight_minimum[4] stuck at 1  needs a weight below about 8/7 of a minimum      the minimum on every path
       in the clamp of path 31       whose bit 4 is clear.                            at four minimums
106    mrt_sprayer.sv line 428,      No run enabled path 27 with a weight above 1, so Sprayer sweep with every
       reload branch taken in every  the wrong credit after a reload did not show     path enabled at weights 2
       credit load of path 27                                                         to 5
====== ============================= ================================================ ===========================

Each path of the sprayer holds its own credit logic, table registers and clock
gates, so a mutant can land on any path index. The sprayer run therefore drives
every case on all 64 paths. Every path is written with random entropy and read back, and grants are
compared with the model back to back, with request gaps of 30% and with
tx_grant_ready at 50%, first with every path enabled and then with each half
disabled. Feedback of each kind is then sent to every path at the four pairs of
limits in the following table, whose minimums set and clear each of bits 0 to 6,
and every weight is read back.

======= ======= =================================================================
Minimum Maximum Weights written before the feedback word
======= ======= =================================================================
0x01    0xF0    Below and at or above the maximum (clean), near and above the
0x55    0xAA    minimum (ECN), near and above twice the minimum (loss and
0x2A    0x55    timeout), anywhere (kinds 4 to 7)
0x83    0xFF
======= ======= =================================================================

Last, every path is written with a weight of 0 to 3 at limits of 1 and 2, then 2
and 3, gets one word of each kind in turn, and 120 grants with request gaps
follow each kind.

The mutants check was run again with this bench (``signoff run signoff/mrt.toml
--only lock,design,bench,mutants -j 4``). The bench passed, and the results are
given in the following table. Mutants 10, 96, 103 and 106 are caught. The
reasoning for mutants 29 and 97 rests on the observed verdicts and the gating of
the table clock. The mutated netlist was not inspected to confirm how a stuck
match combines with a true one.

===================== ==================== ============================
Item                  Result               Survivors
===================== ==================== ============================
all                   26 of 30, 86.7%      1, 9, 21, 29
control               18 of 20, 90.0%      97, 98
===================== ==================== ============================

Case A4 of the overflow run makes four pipelines allocate in one cycle. Four
single arrivals first leave the lane choice of every pipeline and the ack arbiter
in a known state. Then 19 arrivals are sent back to back, with ack_ready low for
the 8th to the 11th. Credits and the slot rule hold the arrivals for banks 0, 3
and 2 until the arrival for bank 1 reaches dispatch, and all four reach U in one
cycle, each needing a new entry. This order was read from a trace of the RTL.
With the table empty all four take an entry and OVERFLOW reads 4. With two
entries free the arrivals of pipelines 0 and 1 take them and those of pipelines
2 and 3 are NACKed, although the arrival for bank 3 came second. A copy of the
RTL with bit 2 of the grant count stuck at 0, built with Verilator outside
sign-off, fails the overflow run at "A4 with 8 entries free: OVERFLOW reads 0,
expected 4".

The mutants check was run again with case A4 (``signoff run signoff/mrt.toml --only
lock,design,bench,coverage,mutants -j 4``). The bench passed, and mutant 21 is
caught by the overflow run. The results
are given in the following table.

===================== ==================== ============================
Item                  Result               Survivors
===================== ==================== ============================
all                   27 of 30, 90.0%      1, 9, 29
control               18 of 20, 90.0%      97, 98
===================== ==================== ============================

2.6 Coverage
------------

Sign-off measures line and branch coverage over all runs together, and every
instance of a module counts once. Coverage is part of ``make ci``. The results
are given in the following table. The first column comes from ``signoff run
signoff/mrt.toml --only lock,design,bench,coverage -j 4`` with the bench before
case A4, and the second from the CI run on the commit that added case A4.
The current figures, with the one_bank_merges run, are those of section 2.7.

======== ================== ================== =========
Item     Before case A4     With case A4       Limit
======== ================== ================== =========
Lines    768 of 770, 99.74% 768 of 770, 99.74% 90%
Branches 314 of 315, 99.68% 314 of 315, 99.68% 90%
======== ================== ================== =========

No exclusion is used. The two lines and the branch left are the wait of the APB bridge for a clear
acknowledge (state WAIT_CLEAR in ``mrt_apb_bridge.sv``). The core drops the
acknowledge within three ``clk`` cycles of the request, and the next access phase
sees an acknowledge sampled one ``pclk`` period after the request fell. The state
is therefore reached only with ``clk`` below about 300 MHz, and the bench, which
runs at the clocks of ``design.json`` only, does not check the wait states that
interface specification section 7 gives for a late acknowledge.

2.7 One bank with merges
------------------------

Finding L11 of the design review puts 64 transfers into one bank with one merge
operation for every 16 arrivals. Each merge operation takes the place of an
arrival (interface specification, section 4.5), so the bank would carry 16
arrivals in 34 cycles, or 500.1 M/s at 941 ps.

The arrival rules do not allow that share of merges for long. A merge operation
is scheduled only when an update moves the base onto a fragment that it takes
from the overflow table (interface specification, section 4.3). That fragment
lay at least 64 past the base when it was recorded, so the base must first cross
a whole window of received fragments, and the merge then moves it one further.
One transfer therefore makes at most one merge for every 65 arrivals, and 64
transfers in turn make at most one merge in each round of 64 arrivals.

The one_bank_merges run drives that case. Each transfer sends h + 1 to h + 64
and then h, for h = 0, 65 and so on, so that h + 64 waits in the overflow table
and the base jumps from h to h + 64. A warm-up without merges leaves transfer k
(k = 0 to 63) k + 1 arrivals short of its first jump. The measured part then
sends one arrival of each transfer in turn for 40 rounds, so that exactly one
transfer jumps in each round, and the rate is measured as in the one_bank run.
Merge events are counted over the same windows. The run fails when a transfer
makes other than one merge event for each jump (transfers 40 to 63 make none),
when the windows hold fewer than 50 or more than 80 arrivals a merge, or when arrivals and merges together fall below 531.0
M/s. The arrival rate is printed as ``one_bank_merges_mfps`` and is judged
against the 531 M/s of the requirement by a goal in ``signoff/mrt.toml``. The
run itself then passes, so coverage and the mutants can use it, and the miss
stands in ``signoff/pending``.

The run gave the results in the following table, from ``signoff run
signoff/mrt.toml --only lock,design,bench,goals -j 2`` on commit fec8e7c. They
rest on the behavioural SRAM models and are estimates.

================================== ========================= ==================
Item                               Value                     Expected
================================== ========================= ==================
Arrivals in the 4,096 cycles       2,016                     .
Merge events in the 40 rounds      40                        40
Arrivals a merge over the windows  64.9                      64, one a round
Arrivals and merges                531.3 M/s                 531.35 M/s
Arrival rate                       523.3 M/s                 523.2 M/s
Goal bench_one_bank_merges_mfps    At least 531.0, missed    .
================================== ========================= ==================

The bank runs at one op every two cycles with the merges, so the miss comes from
the merges alone. The bank's margin over 531 M/s is 0.35 M/s, so about one merge
in 1,500 arrivals already takes it below the requirement (row R11 of the design
review), and the densest share that the rules allow costs 8.2 M/s. The goal is
judged only in a sign-off run that includes ``goals``. CI's partial run (``make
ci``) prints the figure and does not fail on it, since the goal check needs the
layout's figures as well.

A copy of the bench in which every transfer sends its fragments in order, built
with Verilator outside sign-off, fails the run at "transfer 0 made 0 merge
events, expected 1" and also reports 0.0 arrivals a merge in the windows. The
check of arrivals and merges together has not been shown to fail, because that
would need a fault in the RTL.

Coverage and the mutants were run with the twelve runs (``signoff run
signoff/mrt.toml --only lock,design,bench,coverage,mutants -j 2`` on commit
fec8e7c). The results equal those of the ``make ci`` run on commit fff70fa,
which had eleven runs, and are given in the following table. Each mutant has
the same verdict and is caught by the same run in both lists of mutants.

========= ==================== ============================
Item      Result               Survivors
========= ==================== ============================
Lines     775 of 777, 99.74%   .
Branches  317 of 318, 99.69%   .
Mutants   28 of 30, 93.3%      1, 9
Control   18 of 20, 90.0%      97, 107
========= ==================== ============================

2.8 Overflow table views
------------------------

Each pipeline holds the overflow table's entries that it owns in registers of
its own (specification section 5.3). The change was checked in three ways.

``make table_proof`` (``model/formal/run_table_proof.sh``) runs SymbiYosys
with Yices on a harness that drives the views and a copy of the table held in
one set of registers (the table as it stood at commit df8eaf8,
``model/formal/mrt_overflow_table_shared.sv``) with the same inputs. The
harness records which pipeline took each entry and assumes that a pipeline
names a valid entry in a set, release or clear only when it took it, which the
lookups of section 5.3 guarantee. It asserts that each view holds exactly the
valid entries its pipeline took, with the same transfer, block and map, and
that grants, granted entries, the count of entries in use and the count of
allocations are equal. The proof passes by k-induction at depth 4 in about a
minute. A copy of the views whose release keeps the wrong half of the base
mask fails the bounded check at step 3, and the script fails unless it does.
The proof does not cover the pipelines' side of the assumption; the bench
does.

The bench and the mutants were run on the new RTL (``signoff run
signoff/mrt.toml --only lock,design,bench,coverage,mutants -j 2``). All
sixteen bench items passed with the same figures as before (latency 7 cycles,
sustained 1,062.7 M/s, one bank 531.3 M/s, one bank with merges 523.3 M/s;
estimates on the SRAM models). The results are given in the following table.

========= ==================== ============================
Item      Result               Survivors
========= ==================== ============================
Lines     766 of 768, 99.74%   .
Branches  315 of 316, 99.68%   .
Mutants   28 of 30, 93.3%      1, 9
Control   18 of 20, 90.0%      97, 107
========= ==================== ============================

Mutants 1, 9 and 97 are those of section 2.5. Mutant 107 sets ``init_done``
to 1 in the bank-ready term of ``mrt_dispatch.sv`` (line 247). It is
equivalent: before ``init_done`` rises, ``arrival_ready`` is low, so no
arrival enters a bank queue, the pipelines hold no op and no merge request
waits, and a reset clears the queues together with ``init_done``. No test is
possible. The line and branch left are the APB bridge's wait for a clear
acknowledge, as in section 2.6.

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
not apply. ``make final_checks`` runs them all on the final database, and ``make
signoff`` runs them after the sign-off.

========================== =================== ================================== ========================
Check                      Input               Pass condition                     Bad input shown to fail
========================== =================== ================================== ========================
Scan shift (Icarus)        Final netlist in    A pattern shifted through each of  A netlist copy with the
                           shift mode          the eight chains leaves at exactly scan inputs of two
                                               the chain's length, with the       neighbouring flops of
                                               inversion that its QN stages give  chain 3 swapped
Four-state reset (Icarus)  Final netlist, all  No control output unknown at any   A netlist copy with the
                           flops unknown       clock edge from 100 ns into the    reset input of the rx
                                               first reset, through each reset    enable register tied
                                               alone and a short traffic phase    inactive
Withdrawn shape            Final netlist and   No macro of the 256x64 shape       A copy that keeps
                           the platform copy                                      fakeram_256x64
Vt mix                     Final netlist       SLVT at most 35% of cells          A netlist with all cells
                                                                                  swapped to SLVT
Clock skew and insertion   Routed database at  Insertion at most 350 ps and skew  The placed database,
                           SS and FF, one      at most 80 ps over all clk sinks   which has no clock tree
                           session a corner    with SRAM clock pins, port
                                               registers within 30 ps of the
                                               mean
Floorplan and scan targets Placed database and 52% utilization, 1.5:1, halos, pin A floorplan with one
                           flow settings       edges, macro orientation, eight    macro turned
                                               chains, signals on M1 to M7 and
                                               supply on M8 and M9
========================== =================== ================================== ========================

The scripts gave the following results on run R18's final netlist and
database (``runs/route_r18.rst``), run by ``make -k final_checks``. The scan
shift simulation shifted through all eight chains, 14,504 flops, and the
four-state reset simulation found no unknown control output in its seven
phases. The clock tree script read 317.5 ps of insertion, 72.6 ps of skew and
17.3 ps of port register offset at SS and 223.3 ps, 50.6 ps and 9.2 ps at FF.
``check_all.sh final`` passed (SLVT 3.1%, no withdrawn shape, floorplan and
scan targets), and ``make check_views`` passed in every part. Each script
failed on its bad input in the same run.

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

CI runs ``signoff run --only lock,design,bench,coverage,mutants`` at each
landing, the flow through placement beside it, ``signoff run --early`` on the
placed database, and the floorplan and scan target script. ``make signoff`` rebuilds the block from a clean
checkout to GDS and runs the command and the project scripts.

6. Status
=========

The sign-off of run R18 (``runs/route_r18.rst``) passed the bench, coverage
(99.74% of lines, 99.68% of branches), mutants (28 of 30, 18 of 20 in control
logic) and the gate-level runs of every bench run on the synthesized and the
final netlist, with the figures in the following table. The one_bank_merges
run passes its own checks, and its figure misses its goal (section 2.7), which
stands in ``signoff/pending`` (``mrt:goals:bench_one_bank_merges_mfps``). The
results of the Murphi models are those of section 3.3.

======================= =========== ===============
Figure                  Value       Run
======================= =========== ===============
ack_latency_cycles      7           latency
sustained_mfps          1,062.7     workload
one_bank_mfps           531.3       one_bank
one_bank_merges_mfps    523.3       one_bank_merges
Simulation of all runs  15.7 s      All twelve
======================= =========== ===============

All figures are estimates on the abstract SRAM models. The simulation time is
the sign-off figure ``rtl_simulation_s``, measured while other jobs shared the
machine.

The block is not signed off: the goal is the one open item of run R18's
sign-off, whose other checks all pass.
