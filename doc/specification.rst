..
   ==========================================================================
   specification.rst : design, floorplan and clocking of mrt
   ==========================================================================

==============================
Arras-MRT design specification
==============================

1. Design
=========

``mrt`` is the multipath fragment sprayer and reorder tracker of one port of an
800 GbE NIC. It is built in ASAP7 for a core clock of 1.0625 GHz (period 941 ps)
at the SS corner (0.63 V, 100 C), and is signed off at SS and FF in the
functional and scan shift modes. The NIC holds two instances, one per port, each
placed as a hard macro.

The block has two data paths. The reorder tracker takes fragment descriptors from
the receive parser, updates the arrival window and context of the transfer in one
of eight banks, and sends an ack event to the ack generator. The sprayer gives
every transmit request a path entropy from a weighted table of 64 paths and
adjusts the weights from path feedback. The two paths share only the clock and the
register bus. Control, status, counters and the path table are reached over an APB
port in its own 100 MHz domain.

Ports, fields, arrival rules, ordering, registers, APB accesses and resets are
fixed in the interface specification and are referred to here by its section
numbers. The design is implemented flat, as one level with the top module ``mrt``.

The main figures of the block are given in the following table.

====================== ======================================== ==================================
Item                   Value                                    Basis
====================== ======================================== ==================================
Core clock             1.0625 GHz (941 ps) at SS, 0.63 V, 100 C Requirement
APB clock              100 MHz, asynchronous to clk             Requirement
Open transfers         2,048 in eight banks of 256              Requirement
Arrival-to-ack latency 7 cycles without contention              Section 3
Sustained arrival rate At least 531 M fragments/s               Section 13.4
Update pipelines       UPDATE_PIPES = 4 (4 to 8 allowed)        Section 3, trial synthesis
SRAM macros            16 fakeram7_128x64 and 8 fakeram7_256x32 Section 4
Placed instances       About 50,000                             Requirement, not met (9.1)
Core                   166.7 x 250.3 um at 52% utilization      Fixed at RTL freeze (9.1)
SLVT share             At most 35% of cells                     Requirement
====================== ======================================== ==================================

2. Block diagram
================

The data flow between the units is shown below.

::

   west                        tiles                        channel           north
   rx_desc -> input stage -> dispatch -> update pipeline p -> result FIFO p -> ack merge -> ack_event
                            bank and       |  ^        |
                            merge queues   v  |        v
                                       macros of     overflow table
                                       bank p        (all banks)

   fb_data -> input stage ----------------------+
   (west)                                       v                                east
   tx_req  -> input stage ------------------> sprayer -> grant output stage -> tx_grant
   (east)                                       ^
                                                | path table
   APB (south, pclk) -> APB bridge => registers and counters (clk)

The units are listed in the following table, one module each.

================== ================== =========== ==================================================
Unit               Module             Region      Function
================== ================== =========== ==================================================
Input stages       mrt_input_stage    West, east  Port register and skid entry of rx, fb and tx_req
Output stages      mrt_output_stage   North, east Spare entry and output register of ack and
                                                  tx_grant, loaded by the ready input
Dispatch           mrt_dispatch       Dispatch    Bank steering, bank and merge queues, slot and
                                                  credit checks, initialization sweep
Update pipeline    mrt_update_pipe    Tile        Stages R, M, U and W of one bank, with forwarding
Window memory      mrt_window_ram     Tile        Two fakeram7_128x64 split by depth, with the depth
                                                  mux
Context memory     mrt_context_ram    Tile        One fakeram7_256x32
Run search         mrt_run_search     Tile        Prefix AND and first-zero index in U
Population count   mrt_popcount       Tile        Compressor tree in W
Overflow table     mrt_overflow_table Channel     Eight entries for all pipelines, and their
                                                  allocation
Result FIFO        mrt_result_fifo    Channel     Four results for each pipeline
Ack merge          mrt_ack_merge      North strip Round-robin pick of one result per cycle
Tracker            mrt_tracker        .           Dispatch, pipelines, memories and overflow table
Sprayer            mrt_sprayer        East column Path table, selector and weight update
APB bridge         mrt_apb_bridge     South strip APB slave and four-phase handshake to the core
Registers          mrt_regs           South strip Control, status, counters and register decode
Synchronizer       mrt_sync           .           Two-flop synchronizer of one level
Reset synchronizer mrt_reset_sync     South strip Asynchronous-assert synchronizer followed by two
                                                  plain flops
Clock gate         mrt_clock_gate     .           Integrated clock gate with its test enable on
                                                  scan_en
================== ================== =========== ==================================================

3. Pipeline
===========

An arrival without contention passes the stages in the following table. Cycle 0
is the cycle of its rx transfer, and its ack event is on the port in cycle 7, as
the interface specification requires (section 4.5).

===== ===== =========== ==============================================================
Cycle Stage Unit        Work
===== ===== =========== ==============================================================
0     input Input stage Descriptor captured at the west edge
1     D     Dispatch    Bank select, bank queue (bypassed when empty), slot and credit
                        check, dispatch
2     R     Pipeline    Address and enables to the bank macros, captured at the end of
                        R. One-hot of sequence bits 5:0
3     M     Pipeline    Read data, depth mux, forward from W, classification, block
                        candidates, overflow lookup
4     U     Pipeline    One-cycle loop. Forward from U, correction, bit set, run
                        search, new base, clear, overflow request
5     W     Pipeline    Context and window written with released overflow bits. SACK
                        rotation, population count, result register
6     A     Ack merge   FIFO bypass, round-robin pick, ack output register at the
                        north edge
7     out   .           ack_valid high with the event
===== ===== =========== ==============================================================

Every macro is single-port. An op dispatched by D in cycle t reads in t+1 and writes
in t+4. D holds back an op for bank b while the op in U of the same pipeline is
for bank b, because that op writes in the next cycle. A bank busy with one transfer
therefore runs three reads and then three writes, which is one op every two
cycles.

Stages R to A never stall. D dispatches an op only against a free credit of the
pipeline's result FIFO, which has four entries. A credit can be used again seven
cycles after its dispatch. The ack merge picks the result in cycle 6 of the table
above and registers the release, so a credit taken by a dispatch in cycle 1 is
counted again at the end of cycle 7 and used in cycle 8. Four credits thus carry
4/7 = 0.57 ops per cycle and pipeline, above the 0.5 of a bank.

Pipeline p serves the banks b with b mod ``UPDATE_PIPES`` equal to p. At the
planned value of 8 each pipeline has one bank. With fewer pipelines (down to 4)
a pipeline serves two banks, which share its 0.57 ops per cycle. The sustained
rate holds, and only the peak absorption over banks drops. The block is built
with 4 pipelines, the count nearest the size target after trial synthesis
(section 9.1).

4. Memories
===========

Each bank has three macros behind two wrappers, as listed in the following table.
Bits 2:0 of the transfer number select the bank and bits 10:3 the row.

=========== =============== ============= ======== ===== ====================================
Memory      Macro           Size (um)     Per bank Total Content
=========== =============== ============= ======== ===== ====================================
Window low  fakeram7_128x64 16.72 x 21.60 1        8     Rows 0 to 127, 64-bit arrival window
Window high fakeram7_128x64 16.72 x 21.60 1        8     Rows 128 to 255
Context     fakeram7_256x32 8.36 x 42.00  1        8     Context word (section 5.1)
=========== =============== ============= ======== ===== ====================================

Row bit 7 selects the window macro, and only the selected macro is enabled. The
select is registered with the read, and the read data pass a 2:1 depth mux at the
start of M. The mux adds one gate level inside the read path budget (section 13.2)
and no cycle.

The architecture first used one 256x64 macro per bank. That shape is withdrawn
for yield, and each bank uses two 128x64 macros split by depth instead. The two
are compared in the following table.

================== =============== =================== ==========================================
Shape              Macros per bank Area per bank (um2) Read data path
================== =============== =================== ==========================================
256x64 (withdrawn) 1               702.2               Macro
128x64 by depth    2               722.3               Macro and a 2:1 mux with registered select
================== =============== =================== ==========================================

The kit installs the withdrawn shape as ``fakeram_256x64`` (LEF, Liberty and
Verilog). The flow copies the platform into the build folder and deletes that
shape from the copy before synthesis, so no step can map to it. A project script
checks the final netlist and the copy for any macro of the 256x64 shape and fails
if it finds one.

The kit's model of ``fakeram7_128x64`` is an empty stub. The project therefore
writes behavioural models for both macros (registered read, plain write, read
data held while ``ce_in`` is low), and the wrappers instantiate the kit's macros
by name. The macro Liberty files hold a single typical view at 0.7 V, and any
figure that rests on macro timing or power is an estimate. Their Liberty area
(343.985 um2) differs from the LEF size, and the floorplan uses the LEF size.

5. Reorder tracker
==================

5.1 Context and window
----------------------

The context word in the context macro is laid out as in the following table.
The arrival rules that use it are given in the interface specification, section
4.2.

===== ========== ======================================================
Bits  Field      Meaning
===== ========== ======================================================
14:0  base       Window base, the first fragment not yet received
15    open       1 while the transfer is open or complete, 0 while idle
30:16 count      Expected count, 0 while unknown
31    generation Generation of the transfer number
===== ========== ======================================================

The initialization sweep writes zeros, which is the idle word. A transfer is
complete when it is open, its count is known and its base equals the count. A
15-bit base is enough, because the base of the largest transfer (32,767
fragments) ends at 32,767.

The window is kept in circular form. Fragment s is bit s mod 64, and the bits
from the base position onwards hold the fragments base to base + 63. The SACK
window at the port is this window rotated right by bits 5:0 of the new base, which
W does outside the update loop.

5.2 Forwarding and the update loop
----------------------------------

Forwarding covers every op whose write has not landed before its read. The op in
M takes the value written by the op in W when the transfer matches, including the
overflow bits that W merged. The op in U takes the output register of the
previous U when the transfer matches, which is newer still.

M classifies the op against its merged context. It decides the state, the
generation match, out of range, and the distance d = s - base as below, in window,
next, far or beyond. M also forms the block candidates blk(base), blk(base) + 1
and blk(base) + 2, and compares the op's sequence and generation with those of
the op then in U. Changes of state made by the previous U (opening, reopening,
setting the count, completing) are then applied in U by selecting among results
that M has prepared.

The U loop holds no carry chain and no wide compare. It consists of the forward
mux, the bit set, the run search, the first-zero index, the block select and the
clear. The previous U registers, for the op behind it, whether its run consumed
that op's position and that op's window bit, both found beside the search by
range checks. U corrects the class from M by them as in the following table.
Completion is checked beside the search, against a count candidate that M
prepares, instead of after the first-zero index.

========== ================== =============================== ======================================
Class in M Distance from base Position consumed by previous U Outcome in U
========== ================== =============================== ======================================
in window  0 to 63            no                              Bit set, or duplicate when already set
in window  0 to 63            yes                             Below the new base, duplicate
next       64 to 127          no                              Overflow set or allocation
next       64 to 127          yes                             Now in the window, bit set
far        128 to 191         no                              NACK
far        128 to 191         yes                             Overflow set or allocation
beyond     192 or more        .                               NACK
========== ================== =============================== ======================================

The new base joins the selected block candidate to the first-zero index. The run
from the base can cross one block, so the candidate is blk or blk + 1. A
registered flag records that the previous U crossed a block, and it moves the
choice up by one, which is why blk + 2 is needed. Without it, base 63 with
fragments 64 to 126 received, followed by 63 and 127 in successive cycles, would
end at base 64 instead of 128.

An open transfer treats a fragment of the other generation as stale and changes
nothing.

5.3 Overflow table
------------------

The table has eight entries, common to all pipelines. An entry holds a valid bit,
the transfer (11 bits), the block (10 bits, sequence bits 15:6) and a 64-bit map.
It records fragments 64 to 127 past the base, which lie in the block after the
base's block or in the one after that. Fragments further out are NACKed.

An entry belongs to the pipeline that allocated it until it is freed. Its
transfer carries the bank, and pipeline p serves only banks p and p + 4, so no
other pipeline looks it up, sets it, releases from it or clears it. Each
pipeline therefore holds the state of its own entries in registers of its own,
its view of the table, and sees every other entry as free. The views share only
the allocation: an entry is free when no view holds it valid, and the free
entries are ranked and handed out from the registered state of all views. The
table's behaviour is that of one set of eight entries; a proof by induction
(``make table_proof``, ``model/formal/``) shows that every view holds exactly
the valid entries of one shared table that its pipeline took, with the same
transfer, block and map, and that grants and counts are the same, for inputs
that name only a pipeline's own valid entries. The views take four times the
table's registers (2,752 flops for 688) and about 6,700 cells more in
synthesis (93,271 cells against 86,603), and remove the crossbar between the
table and the four pipelines (sections 9.2 and 13.5).

A fragment is recorded as follows. M looks up the entry of the fragment's own
transfer and block in the table's registered state. The frees made by W in the
same cycle are forwarded to this lookup, so an entry that W empties counts as
absent. U corrects the lookup by the previous U's own set or allocation. The same
transfer and block use that entry, and the same bit is a duplicate. U requests a
set or an allocation, which takes effect at the end of U. Allocations from several
pipelines in one cycle are served from pipeline 0 upwards, and free entries are
taken from entry 0 upwards. A request left without an entry is NACKed in its
event.

Bits return to the window in W. U looks up the entries of its transfer for the
two blocks that the written window spans, blk(new base) and blk(new base) + 1,
and registers their maps, so that W builds the written window and its count
from registers. Between U and W a map of the transfer changes only by the op's
own record, which is never inside its new window, and by the op then in W,
whose released bits reach this op through the carry below. W ORs the
registered bits that lie inside the written window into the window and clears
the same bits from the entries in their current state. W sends the table only
its entry selects and the mask of its new base, and the table masks its own
maps, so no map travels to a pipeline and back within the cycle. An op
forwarded from U has not seen the bits
that the previous W released. W therefore keeps the bits that the previous W
added, with their transfer, and ORs them in when the transfer matches. The write
that completes a transfer clears all entries of that transfer.

Each cycle the map of an entry becomes (map and not clear) or set, and an entry
whose map becomes zero is freed. An entry that receives a set in the cycle in which
it would be freed is kept, to avoid marking a fragment in an entry that another
pipeline allocates at the same time.

5.4 Merge operations
--------------------

When the bit at the new base is among the bits that W released or carried, the run
could continue past it. W then requests a merge operation for the bank and row.
Otherwise no merge is needed, because the released bits wait in the window for the
next arrival. When the op's own fragment is among the released or carried bits,
its event is marked duplicate.

Dispatch keeps a merge queue of four per bank and drops a request for a row that
is already queued. Merge operations go ahead of the bank queue. D dispatches an op
for bank b only while the merge queue of b and the ops of b in R, M, U and W
number fewer than four, to keep the merge queue from overflowing. A merge operation is
an op without a fragment. It reads, runs the search from the base, releases
overflow bits, writes back and sends an event with the merge flag set, path 0 and
no ECN.

5.5 Dispatch and initialization
-------------------------------

Each bank has a queue of four descriptors that holds the row, sequence, path,
last, ECN and generation. A descriptor is dispatched at once when its bank queue
is empty and its pipeline is free. Otherwise it is queued, or held at the head of
the rx input stage while the queue is full. ``STALL_BANKb`` counts the cycles in
which the descriptor at the head of the rx input stage is for bank b and is held
because that bank's queue is full. In each pipeline the merge queue comes first,
then the bank queue, then the bypass. Two banks on one pipeline take turns.

After reset, dispatch writes zeros to row r of all context and window macros in
all banks at once, for r from 0 to 255 (row bit 7 selects the window macro). The
sweep takes 256 cycles. Then ``init_done`` is set and the first op may be dispatched. The
macros hold no reset state, so the sweep cannot be left out.

5.6 Run search and population count
-----------------------------------

The run search is a parallel-prefix AND over the circular window from the base
position, built as a Sklansky tree in which each level doubles the span of each
prefix. A 64-bit span takes six levels. Its output gives the first zero at or
after the base, and an all-ones window moves the base by 64. The population count
of the written window is a tree of 3:2 compressors (carry-save full adders) in W.
Both follow "Design of Wallace Tree Multiplier by Sklansky Adder" (IJERA vol. 3
no. 1, 2013), section II for the compressors and section III for the Sklansky
tree.

6. Sprayer
==========

The sprayer lies in the south band and the south of the field (section 9.2),
beside its transmit pins and the APB registers. Its path table
holds, for each of the 64 paths, an entropy (16 bits), a weight (8 bits), an
enable and a credit (8 bits). The selection and weight rules are given in the
interface specification, section 5.

The pick is a one-cycle loop from the pointer. A second find-next-set over the
enabled paths runs beside the first and supplies the pick in a reload cycle, so a
reload costs no cycle. The path for the next request is prepared a cycle ahead
and held in a register, for a pick, a reload and no pick alike, and the request
of the cycle selects among them, so the entropy mux and the credit updates start
from registers. The grant is valid two cycles after its request transfer, and a
stalled grant stops requests through ``tx_req_ready``.

One weight adjuster serves all 64 paths, because at most one feedback word
arrives per cycle. The path index of the registered word selects the path's
weight and its two flags (weight above 0 and above 1) through a one-hot AND-OR.
The adjuster computes the new values once, and they are loaded into the table
registers of the addressed path on the next edge. An APB write to the same path
in the same cycle takes precedence, and the feedback word is dropped. One
adjuster for each path, as in run R6, synthesized to 7,700 cells more (93,841
against 86,141). The shared adjuster makes the path from the feedback register
to the table registers 19 gates deep in the synthesized netlist, against 9 with
one adjuster for each path.

Feedback words enter at the west edge, in the south band, and are registered
next to the pins. The input budget of 430 ps (section 13.3) would also carry the
wire to the sprayer, but the register keeps the fb port paths independent of
where the sprayer is placed.

7. Control
==========

The APB bridge and scan chain 7 are the only pclk logic. Registers and counters
are in the clk domain and are reached through the bridge (interface
specification, sections 6 and 7). The bridge holds the address, write data and
direction in pclk registers and raises a request level. The core performs the
access on the rising request after its initialization, and returns the read data
and error in clk registers with an acknowledge level. The request, the
acknowledge and ``core_ready`` each pass a two-flop synchronizer.

The pclk side ends an access at once with ``pslverr`` only when ``core_ready`` is
0. When the acknowledge of the previous access is still 1, it holds ``pready`` low
until that acknowledge falls and then starts the access, so back-to-back accesses
succeed.

Each 32-bit counter is kept as two 16-bit halves. The carry out of the lower half
is registered and added to the upper half in the next cycle, and a read adds a
carry still in flight, so the value read is exact. The path-table write strobe is
raised in the decode cycle of an access, so the table's write lands on the same
edge as every other register write.

8. Clocks, resets and modes
===========================

8.1 Clocks and crossings
------------------------

The two clocks are defined as in the following table. Both are clocks in both
modes.

===== ==== ========== ========== ========================= =========================================
Clock Port Functional Scan shift Uncertainty (setup, hold) Sinks (estimate)
===== ==== ========== ========== ========================= =========================================
clk   clk  941 ps     10 ns      28 ps, 10 ps              About 14,000 flops and 24 SRAM clock pins
pclk  pclk 10 ns      10 ns      28 ps, 10 ps              About 150 flops of the APB bridge
===== ==== ========== ========== ========================= =========================================

The clocks are asynchronous, and the APB bridge is the only crossing. Each
crossing and asynchronous input is bounded by ``set_max_delay`` to one core
period (941 ps) in place of a setup check, and its hold check is removed. The
bound lets a level settle before the second synchronizer stage samples it. The
crossings are listed in the following table.

============================== ==== ==== ========================================== ======
Signal                         From To   Scheme                                     Bound
============================== ==== ==== ========================================== ======
Request                        pclk clk  Two-flop synchronizer                      941 ps
Address, write data, direction pclk clk  Held by the bridge while the request is    941 ps
                                         high, taken after the synchronized request
                                         rises
Acknowledge                    clk  pclk Two-flop synchronizer                      941 ps
Read data, error               clk  pclk Held by the core while the acknowledge is  941 ps
                                         high, taken after the synchronized
                                         acknowledge rises
core_ready                     clk  pclk Two-flop synchronizer                      941 ps
rst_n                          pin  clk  Reset synchronizer and two plain flops     941 ps
presetn                        pin  pclk Reset synchronizer and two plain flops     941 ps
============================== ==== ==== ========================================== ======

8.2 Resets
----------

Each domain has its own reset, asserted asynchronously at its pin. In each domain
a reset synchronizer (two ``DFFASRHQNx1``) is followed by two plain flops, and
only the second plain flop drives logic and clock gates. Assertion and release are
therefore both synchronous to the domain clock, two cycles late for assertion and
four for release. This is needed because an assertion taken straight from the
asynchronous synchronizer would reach a register in mid-cycle and could leave part
of it, or half of an ack handshake, changed.

Logic flops use the reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. Every clock gate's enable is ORed with the reset of its
domain, so gated registers are reset too. The clocks must run during reset.

The minimum length of ``rst_n`` and ``presetn`` is 50 ns. In the pclk domain an
assertion passes the two plain flops at the first two edges after the pin falls
and acts on the logic at the third, within 30 ns. The core then sees the request
fall two clk cycles later, and after an ``rst_n`` assertion the pclk side sees
``core_ready`` fall within about 25 ns. The minimum covers both with more than one
pclk period to spare. For clk, 50 ns is 53 periods.

8.3 Modes
---------

The two modes are defined in the following table.

===== ====== ===== ========================== =======================
Mode  clk    pclk  scan_en                    Port delays
===== ====== ===== ========================== =======================
func  941 ps 10 ns Held at 0 by case analysis Budgets of section 13.3
shift 10 ns  10 ns Free input, 4 ns           4 ns on every port
===== ====== ===== ========================== =======================

``scan_en`` is left free in shift because a clock gate whose test enable is held
at 1 passes no edge in the timer, and its registers would be neither timed nor
repaired for hold. Hold repair runs with the constraints of both modes. Each
clock's registers take the delay of ``scan_en`` that counts from that clock.
Across the two clocks, ``scan_en`` is bounded by one shift period (10 ns) with
the trees' insertion left out, and has no hold check, since the difference of
the two trees' insertion (about 260 ps at SS) is no property of the tester's
timing.

8.4 Scan
--------

Synthesis maps every flop to ``DFFHQNx1``, ``x2`` or ``x3`` and leaves the SDF
and ICG cells out. Clock gates are mapped from their wrapper to ``ICGx1``, and
scan insertion then swaps each flop for its SDFH twin on the database. After
global placement the chains are stitched in serpentine order, along bands 5.4
um high, and once the clock tree is built they are stitched again in the order
of a walk over the tree (``flow/lib/scan.tcl``): from the clock port down, each
net's flops and the nets below it are taken nearest first, so the flops of one
leaf follow each other in a chain and a link joins two flops of different
leaves only where the walk moves on. A link between flops of different leaves
sees their clock skew as a hold requirement in both modes. The eight chains are
given in the following table.

====== ===== ================================= =================
Chain  Clock Contents                          Length (estimate)
====== ===== ================================= =================
0 to 6 clk   All clk flops, balanced by length About 2,000 each
7      pclk  All pclk flops                    About 150
====== ===== ================================= =================

No chain crosses a domain, so no lockup latch is needed. SDFH flops have only
QN. Each stage inverts, and the shift test accounts for the parity of each chain.
Only the reset synchronizers (``DFFASRHQNx1``, which has no scan twin) stay out of
the chains. The two plain flops behind each are scanned like the rest, which is
harmless in shift because a scan flop takes SI and ignores the synchronous reset
at its D input. Clock gates take ``scan_en`` on their test enable. A chain does
not end on the first stage of a synchronizer.

9. Floorplan
============

9.1 Outline
-----------

The outline follows from the macro area and the cell area of the first
synthesis with scan flops, at 52% utilization and 1.5:1. The RTL is frozen at
commit b5afc9b, after the
first full pass from a clean checkout (run R6 in ``runs/``), and the outline
below is fixed from then on: core 166.698 x 250.290 um, die 171.0 x 254.6 um.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, which its commit names. Run R6 gave two such reasons: the block
was more than twice the target of about 50,000 placed instances, and the long
nets between the update pipelines and the overflow table missed setup by 650.3
ps on routed parasitics. The sprayer's shared feedback adjuster (section 6) and
the overflow table's clear (section 5.3) were changed for them (run F2,
commits 120cd06 and 1634cf6). No other RTL change followed.

The macros cover 16 x 16.72 x 21.60 + 8 x 8.36 x 42.00 = 5,778.4 + 2,809.0 =
8,587.4 um2. The plan estimated 7,800 um2 of cells for eight pipelines, which
gave a core of 217.4 x 145.0 um. Trial synthesis (run S1 in ``runs/``) gave the
cell counts in the following table.

========= ========= ====================
Pipelines Cells     Flops with scan twin
========= ========= ====================
4         86,809    11,357
6         109,333   14,049
8         133,388   16,743
========= ========= ====================

Each pipeline adds about 11,600 cells, so even 4 pipelines leave the block well
above the target of about 50,000 placed instances, which is not met. The RTL
pipelined for timing (run P5) synthesizes to 93,841 cells, which cover 13,080.7
um2 with scan flops. The core is (8,587.4 + 13,080.7) / 0.52 = 41,670 um2, which
at 1.5:1 and rounded to whole sites and rows is 166.7 um wide and 250.3 um tall
(51.9% utilization). A margin of 2.16 um (eight rows) on each side holds the
pins, whose buffers are placed inside the core, which gives a die of 171.018 x
254.610 um. The flow sets this die explicitly (``flow/mrt/setup.tcl``), so a change of the netlist
no longer moves the outline, and sign-off's goal on the die area catches one
that does.

The requirements give the outline as a rectangle of about 1.5:1 and fix only
the pin edges. The outline is taller than wide, because the same design in an
outline 1.5 times wider than tall filled M2, M4 and M6 while the vertical
layers were half used. Global routing of the placed block then overflowed by
452,613 tracks, against 175,092 in the taller outline (run F1).

The planned size follows from the units in the following table, counted by
``make unit_sizes``, which synthesizes each unit on its own with the flow's
libraries and scripts, on the RTL of commit cb3d7ca (each pipeline with its
view of the overflow table). Cells include flops and clock gates.

============================== ======= ====== ==================================
Unit                           Cells   Flops  Basis
============================== ======= ====== ==================================
Update pipeline (each of 4)    9,699   1,086  Stages R, M, U and W of one
                                              pipeline, its forwarding, search
                                              and population count
Sprayer                        19,677  2,954  64 paths of entropy, weight,
                                              credit and enable, the two
                                              find-next-set scans, entropy mux
Ack merge                      8,893   2,074  Result FIFOs of 4 x 4 events of
                                              112 bits, arbiter, spare entry
Dispatch                       8,568   1,517  Bank and merge queues of 8 x 4,
                                              credits, initialization
Overflow table                 17,624  2,755  Four views of 8 entries of 86
                                              bits, allocation
Registers                      3,917   861    APB registers and counters
rx stage, APB bridge, rest     2,725   226    Input stage, bridge, reset
                                              synchronizers, bank muxes
Total, units kept apart        100,200 14,731 .
Total, flat synthesis          93,271  14,508 Optimized across the units
============================== ======= ====== ==================================

Placement adds hold, fan-out and timing buffers and taps, about 19% (110,817
placed instances for 93,271 cells in run G2, plan e, with the placement wire
estimate scaled to match extraction), and the clock tree with its hold repair
in both modes about 4% (115,171). The planned size is therefore about 111,000
placed instances and 115,000 with the tree, more than twice the requirement's
estimate of about 50,000. Each view of the table holds all eight entries,
although a pipeline uses only those it owns, so the four views cost about
6,700 cells of flat synthesis over one shared table (section 5.3); that is
the price of keeping every lookup beside its pipeline (section 13.5). The
four pipelines alone hold 38,800 cells, and the minimum of four that the
architecture accepts is used. The per-path credit update of the sprayer
could also be shared (about 900 cells fewer in a trial synthesis), and the
eight stall counters could share one incrementer (an estimated 200 to 300
cells). Neither was tested or timed, and both stay as they are.

9.2 Plan
--------

The data flow sets the plan. Descriptors enter west, acks leave north, requests
and grants use the east edge, and APB enters south. The 24 macros stand in two
columns on the west and east edges of the core, so the logic between them is
one field that no macro cuts. Horizontal wires cross macros only on M6, because
the macros block M1 to M4, so a column of macros in the middle of the core
walls off the logic on either side of it. The tile plan that this replaces had
such a wall, 25 um wide, in the middle of each row, and global routing of the
placed block overflowed by 175,092 tracks against 36,626 with the columns on the
edges (run F2 in ``runs/``).

Update pipeline p serves banks p and p + 4, and both banks stand one above the
other in one column: pipelines 0 and 1 west, 2 and 3 east, 0 and 2 north. Each
pipeline holds its own view of the overflow table (section 5.3), so its
lookups, sets and releases stay beside it, and only the allocation's requests
and grants, a few bits each way, pass between the pipelines. Runs R8 to R12
held a band down the centre of the field at half density during global
placement, because the table that all four pipelines then shared formed a
crossbar between the west and east pipelines (runs R7 and F3). With the views
the band only stretched the wiring, and it was removed: with it the placement
held 117,013 cells and global routing left 1,090 tracks of overflow at its
west edge after 19 passes, without it 110,654 cells and 198 tracks (run G2,
plans a and b).

Only the macros and the pins are given by the plan. Global placement is
timing and routability driven, and inflates the cells of overflowing tiles
with a coefficient of 5, up to 4 times their area (run G2, plan e). The placer
puts each unit where the following table shows, in core coordinates with the
origin at the southwest corner of the 166.698 x 250.290 um core. Each range
holds the middle 80% of the unit's named flops in the placement of run G2,
plan e.

=============== ============== ============== =========================================
Region          x (um)         y (um)         Contents
=============== ============== ============== =========================================
West column     0 to 28.9      39.4 to 234.4  Banks 5, 1, 4 and 0 from the south
East column     137.8 to 166.7 39.4 to 234.4  Banks 7, 3, 6 and 2 from the south
Ack merge       72 to 112      142 to 242     North of the centre, with the result
                                              FIFOs
Dispatch        34 to 90       115 to 155     West of the centre, between pipelines 0
                                              and 1, at the rx pins
Pipeline 0      35 to 66       162 to 237     Northwest, beside banks 0 and 4
Pipeline 1      33 to 65       30 to 149      Southwest, beside banks 1 and 5
Pipeline 2      98 to 129      153 to 220     Northeast, beside banks 2 and 6
Pipeline 3      89 to 131      74 to 145      East of the centre, beside banks 3 and 7
Table views     45 to 69,      167 to 244,    Each beside its pipeline: 0, 1, 2 and 3
                39 to 65,      27 to 111,     in that order
                93 to 114,     150 to 217,
                94 to 121      77 to 140
Sprayer         72 to 121      13 to 95       South of the centre
Control         24 to 67       3 to 20        South band (APB bridge, registers,
                                              counters, reset synchronizers)
=============== ============== ============== =========================================

The sprayer shares no signal with the tracker. The read data of bank 5 cross
pipeline 1's area on the horizontal layers M4 and M6. After 20 passes of
global routing the overflow that remains lies in the sprayer, on the two
columns of gcells that hold the M5 straps at x = 85.86 and 91.26 um of the
die (run G2, plan b).

9.3 Macros
----------

Each bank has a window pair (the low and high macro stacked with one row of
space between them, 0.24 to 0.29 um after the snap to the M4 tracks, so that the
high macro's lowest pin can be reached; 16.72 x 43.44 to 43.49 um)
and a context macro (8.36 x 42.0 um). In each column the context stands at the
core edge and the window pair beside it, with a channel of 3.79 um (west) and
3.80 um (east) between them, as in the following table. Every macro faces the field: west macros are
mirrored (MY) with their pins east, and east macros are unmirrored (R0) with
their pins west. The context's pins face the back of its window pair, so its
nets go up to M5 in the channel and cross the window pair on M6. The channel is
narrower than two halos and holds no row.

============== ================ ================ =============
Item           x, west (um)     x, east (um)     Orientation
============== ================ ================ =============
Context macro  0 to 8.36        158.33 to 166.69 MY west, R0 east
Channel        8.36 to 12.15    154.53 to 158.33 .
Window pair    12.15 to 28.87   137.81 to 154.53 MY west, R0 east
============== ================ ================ =============

The banks are stacked from y = 38.35 um (the top of the south band) with a gap
of 4 um between the two banks of a pipeline and a gap of 14 um between the
pipelines, which carries the rx pins on the west edge. The north band is 16 um
tall. Each window pair starts at y = 38.35, 85.87, 143.38 and 190.90 um from
the south edge of the core (commit 83f5748). Each context starts 0.53 to 0.82 um
above its pair, the M4 track nearest to centring it. Rows stop 2.0 um short of each macro in x and 1.08 um in y. The
hold buffers of the macro inputs (about five per input for the macros' 50 ps
hold time) are placed in the rows in front of each window pin edge, and those
of a context's inputs at the edge of the field, 22.5 um from its pins.
Each macro's y origin is a multiple of the 48 nm M4 track pitch, because the
macro pins are drawn on that pattern and the router finds no path out of pins
that lie off it. Macros are placed by script from this plan
(``flow/mrt/floorplan.tcl``).

9.4 Pins
--------

Pins are placed on the edges in the following table, 464 in all. On the west
and east edges M4 is blocked by the macro columns, so pins there are placed in
the gaps between banks, found from the placed macros.

===== ======================================== ==== ===== ===================================
Edge  Ports                                    Pins Layer Placement
===== ======================================== ==== ===== ===================================
West  rx_valid, rx_ready, rx_desc              98   M4    The gap between pipelines 0 and 1
West  fb_valid, fb_ready, fb_data              34   M4    The south band
North ack_valid, ack_ready, ack_event          114  M5    Along the edge, by the pin placer
East  tx_req_valid, tx_req_ready, tx_req,      116  M4    The south band
      tx_grant_valid, tx_grant_ready, tx_grant
South clk, rst_n, pclk, presetn, APB, scan_en, 102  M5    clk fixed 0.6 um from the west end
      scan_in, scan_out                                   of the core, rst_n within the first
                                                          20 um, the rest by the pin placer
===== ======================================== ==== ===== ===================================

Each port meets buffers only inside the block, so that the NIC drives known
input pins and is driven by a known output. The ECO stage on the routed
database (``flow/lib/ports.tcl``) puts a buffer (BUFx4, low Vt) at the pin of
each input whose net reaches any cell other than a buffer, for those loads,
and between the driver and the pin of each output driven by any other cell or
from more than 20 um away; the ECO's repair then times it, and the final stage
gives each port's net the port's name. On run R14 the first two rules
buffered 33 ports (the valid and ready of rx, tx request, tx grant and ack,
``fb_valid``, 16 ``rx_desc`` bits that feed logic directly, the APB controls,
``pready``, ``pslverr``, both resets, ``scan_out[1]`` and ``scan_out[7]``),
and on run R15 the distance rule added 15 outputs (``ack_event[79]`` and
``[104]`` to ``[109]``, ``fb_ready``, ``scan_out[0]`` and ``[2]`` to ``[6]``,
``tx_grant[59]``). On run R18 they buffered the same ports but
``tx_grant[59]``, whose driver was placed within 20 um of its pin (47 ports).

A constant output whose tie cell stands more than 20 um from its pin gets a
tie cell of its own beside the pin, which feeds the port's buffer, and the
buffer that carried the constant to the pin is removed when nothing else
reads it. Synthesis maps each constant to one tie cell for the whole block,
and ``ack_event[79]``, bit 15 of the cumulative sequence, always 0 since a
base ends at 32,767 (section 5.1), was fed from that cell's buffer at the
south edge: on run R15 the buffer at its pin saw 432.5 ps of slew at SS over
251.7 um of wire, against 320 ps. With its own tie cell no pin of the block
is over the slew limit, and on run R18 the worst is 274.6 ps at SS.

10. Clock tree
==============

clk enters at the west end of the south edge, and the far corner of the
macro field (the context of bank 2) is about 400 um of wire away. A planned
trunk runs east from the pin through the south band to the middle of the core
(x = 83 um), and north from there on M7 along the centre line of the field to
the north band, about 315 um in all. The centre line is equally far from the
two macro columns, so the branches to the west and east banks are of equal
length. Taps leave the trunk as in the following table, and the tool builds
the tree below each tap.

============== =================================== ==================================================
Tap            Leaves the trunk at                 Feeds
============== =================================== ==================================================
Control        The south band, near the pin        clk logic of the control region (registers,
                                                   counters, reset synchronizer)
Sprayer        The south band, at the centre line  Sprayer, tx input stage and grant output stage
Pipelines      The centre line, at the level of    Flops of the pipeline and the SRAM clock pins of
               each pair of banks, west and east   its two banks
Centre         The centre line, between the        Overflow table, dispatch and result FIFOs
               pipelines
North band     The north end                       Ack merge and ack output register
============== =================================== ==================================================

The taps lie from about 0 to 320 um along the trunk, which at 20 to 45 ps per
50 um is 130 ps or more of trunk delay between the first and the last, more
than the skew limit. The tool's tree below a tap does not balance one tap
against another, so every tap has a target arrival at its sinks of 300 ps at
SS, and the near taps (control and sprayer) are padded with SLVT buffers to
meet it. The trunk is routed on M7 and the trees on M5 and above, with a
non-default rule of double width and spacing, and the tree is estimated with
the resistance of those layers. Each SRAM clock buffer hangs on a leaf of its
own pipeline, never on a sprayer leaf next to banks 5 and 7, so that the read
path shares its clock with the capturing flops.

The SRAM clock pins hang on the register tree of their pipeline, not on a tree of
their own, so each macro is clocked with its pipeline's flops. The north-band
tap ends the trunk, and the ack output registers do not take the delay of a
pipeline tree. pclk has a small tree of its own in the control region.

The trunk above is the plan. The tree that the flow builds (``flow/mrt/clock.tcl``)
has no hand-placed trunk yet. The tool builds an H-tree from the pin over
clusters of up to 30 flops within 40 um (run C4), and the script then changes it
in five steps:

* The tool's split buffer in front of the register tree is removed, which saves
  one buffer delay on every flop.
* In two rounds, the latest leaf more than 15 ps after the mean under each
  branch is moved one level up.
* Each clock gate gets up to four BUFx4 ahead of its clock pin, so that its
  gated flops arrive at the mean of the ungated ones. The tool otherwise puts the
  gates on a shallow tree of their own.
* In two rounds, the gate whose flops arrive latest, more than 15 ps after the
  mean, below each net of the gates' tree is hung on the net above (run C5).
* Each SRAM clock pin gets a BUFx8 of its own beside its pin edge, hung on the
  leaf of the nearest ungated flop or the net above it, whichever brings it
  nearer the mean. A BUFx8 driving the 25 fF pin costs 41 to 43 ps at SS.

The tree's gates are ICGx1. On the routed database the ECO stage
(``flow/stages/eco.tcl``) resizes each gate whose latest flop arrives more
than 20 ps after the mean flop arrival to ICGx2 SLVT: on run R14's routing
stage the sprayer's credit and table gates were the latest sinks, 55 ps after
the mean, and 108 gates so resized brought the latest flop from 352.0 to
344.7 ps at SS on that database's extraction. On run R18 the latest gated flop
arrived 40.1 ps after the mean before the resize, and 87 gates were resized.

Clock buffers are SLVT, because each level costs 28 to 30 ps at SS and the
insertion limit leaves no room for LVT levels. The tree is estimated with M5
wire resistance.

The clock targets are given in the following table. Because sign-off's latency
and skew figures count registers only, a project script measures insertion and
skew with the SRAM clock pins included. For ASAP7, sign-off allows a port
register 5% of the period (47 ps) or 30 ps from the mean, and the plan uses the
tighter 30 ps. On placement parasitics the tree of run R3 gives 337.9 ps of
insertion, 68.7 ps of skew and 26.6 ps of port register offset at SS. On the
congested global routes of the same run the latency reached 609.2 ps. On run
R18's routed final database and its extraction the script reads 317.5 ps of
insertion, 72.6 ps of skew and 17.3 ps of port register offset at SS, and
223.3 ps, 50.6 ps and 9.2 ps at FF, so the tree without the trunk meets the
figures, with 7.4 ps of skew to spare at SS.

============================ ====== ======================= ============ =====================
Figure                       Limit  Sinks                   Corners      Measured by
============================ ====== ======================= ============ =====================
Insertion delay              350 ps All clk sinks, SRAM     SS, FF       Project clock script
                                    clock pins included
Skew                         80 ps  All clk sinks, SRAM     SS, FF       Project clock script
                                    clock pins included
Offset from the mean arrival 30 ps  Registers on port paths Every corner Sign-off clock check,
                                                                         clock script
Clock pin slew               60 ps  All clk and pclk sinks  Typical      Sign-off clock check
============================ ====== ======================= ============ =====================

11. Power
=========

The block's supply pins are the M9 straps of its mesh, which the NIC grid feeds.
Signals route on M1 to M7, and the mesh on M8 and M9 reaches the cell rails
through straps on M5. The grid is built as in the following table.

====== ========== ============================================ =================
Layer  Direction  Use                                          Width, pitch (um)
====== ========== ============================================ =================
M1, M2 Along rows Cell rails                                   0.018, 0.54
M5     Vertical   Straps, joined to each M4 supply bar of the  0.120, 5.40
                  macros they cross
M6     Horizontal Straps over the macros and their halo only   0.288, 5.40
M7     Vertical   Straps over the macros and their halo only   0.544, 10.80
M8     Horizontal Mesh                                         1.600, 21.60
M9     Vertical   Mesh and supply pins                         1.600, 21.60
====== ========== ============================================ =================

The rails and M8 run in the same direction, so a vertical layer must join them,
and M5 is the lowest one that the cells leave free. Straps on M5 are therefore
kept, although the requirements give power M8 and M9. Over the logic, M6 and M7
carry no straps, and each M5 strap reaches the M8 strap of its net through a
via stack of two cut rows. Its landing pads (about 0.34 um) block about six M6
tracks at each crossing, about 4% of the M6 tracks and 7% of the M7 tracks.
The earlier grid had straps on M6 and M7 over the whole core, which with their
wide-metal spacing took 11 to 15% of the tracks of the only layers that cross
the macros. Over the macro columns, where only the context nets cross, M6 and
M7 straps stay, so each M5 strap over a macro is joined to M8 every 5.4 um
instead of every 21.6 um. The macros draw most of their current there (about
4 mA for a window macro), and 21.6 um of a 0.12 um M5 strap alone would drop
about 15 mV. The M5 straps start 2.7 um from the core edge, so that every
context macro is crossed by two straps of each net.

Static IR drop is at most 3% per rail, which is 21 mV for VDD and for VSS at the
typical 0.7 V supply of the IR check. The macros are taken at 1.5 mW per 128x64
and 1.7 mW per 256x32, 37.6 mW for all 24. Sign-off adds these estimates to the
macros' Liberty clock energy, 1.345 pJ on each clock edge, which at the full
rate is 2.86 mW a macro and 68.6 mW for all 24. The workload run of run R6 gave
136.96 mW for the whole block (an estimate on the abstract SRAM models), and the
earlier grid dropped 1.47% of VDD. In the sign-off of run R11's ECO the
present grid dropped 1.90% on VDD and 2.56% on VSS at 136.5 mW (estimates on
the same models). VSS is within the 3% limit but over the 2% that the
integration notes leave the block's own grid.

OpenROAD's grid analyzer compared the two grids on the same placed block (run
F2, SS at 0.63 V, an input activity of 0.2 and the macros' Liberty power, with
every M9 strap fed). On that model the worst drop rose from 9.28% to 12.33%, a
factor of 1.33. Its absolute figures are far above sign-off's, whose model
differs, and a hand estimate of the M5 segments and via stacks over a window
macro gives a larger rise than the analyzer. The drop of this grid is
therefore not known until the next full sign-off measures it. Via arrays from
V6 upwards use a wider cut pitch than the tool's default, because the default
breaks the DRC deck's cut spacing there.

In the NIC the drop of the block adds to that of the NIC grid, which feeds the
block's M9 straps from above. Of the 3%, the block takes at most 2% for its own
grid, measured with every M9 strap held at the supply, and the NIC grid must
hold the block's M9 straps within 1% of the supply (integration notes).

12. Cells and Vt
================

LVT is the base flavour of all cells and flops. Clock buffers are SLVT
(section 10). SLVT may also be used where timing needs it, up to 35% of the cell
count, which a project script measures on the final netlist. RVT may replace LVT to recover leakage. The
fractional-drive cells that the kit's platform excludes stay unused.

13. Sizes and margins
=====================

13.1 Update loop
----------------

The U loop is the critical path of the design. Its logic budget at SS follows
from the period as in the following table. The flop figures are read from the
kit's LVT SS Liberty for ``SDFHx1`` at a mid-table slew and load.

=========================================== ===
Item                                        ps
=========================================== ===
Period                                      941
Setup uncertainty                           -28
Setup of SDFHx1                             -33
Left for clock-to-output and logic          880
Local skew within a pipeline                -40
Same before the 5% late derate (840 / 1.05) 800
Clock-to-output of SDFHx1                   -90
Logic budget of the loop                    710
=========================================== ===

Placed timing at SS with scan, 5% OCV and uncertainty measures the loop. No
figure exists yet.

13.2 Read path
--------------

The read path runs from the SRAM clock pin through the macro, the depth mux and
the forward from W into the classification of M. The macros' Liberty has only a
typical view, so the constraints derate their clock-to-read-data arc and the
setup and hold checks at their inputs by 10% (50 ps in the Liberty, 55 ps with
the derate). The budget is given in the following table.

======================================================================= ====
Item                                                                    ps
======================================================================= ====
Period less uncertainty and setup                                       880
Macro clock to read data, 218 ps with 10% derate                        -240
Local skew between the macro and the capturing flop                     -40
Left for logic and wire, before the 5% derate ((880 - 240 - 40) / 1.05) 571
======================================================================= ====

These 571 ps cover the depth mux, the forward mux, the class compares and the
wire from the far macro of the pipeline. In the placement of run F2 that wire was up
to about 93 um from a window pair and 109 um from a context, 37 to 65 ps. With
the band that runs R8 to R12 held, the far corners of the pipelines' ranges lay
up to 236 um from a window pair and 255 um from a context (bank 0 to pipeline
0), 94 to 153 ps, which the repair on routed parasitics must meet (design
review, N2). Without the band each pipeline stands beside its own two banks
(section 9.2, run G2); those distances have not been measured again. The macros' SS timing is not
modelled, and the kit's cells are 1.34 to 1.42 times slower at SS than at TT,
so a read path should keep about 70 ps of slack beyond this budget. The
forward and follow compares are made in R and registered, and the classes compare the base block with
sequence blocks that R has already stepped down, so no subtractor follows the
read. The address
path into the macros has 941 - 28 - 55 = 858 ps less its clock-to-output and is
not critical.

13.3 Port budgets
-----------------

Port budgets count from the mean clk arrival at the registers
(``at_mean_arrival`` in the SDC). For an input with external delay E, the path
from the pin to its register has 941 - E - 28 - 33 ps. For an output, the
clock-to-output and the path to the pin have 941 - E - 28 ps. A port register may
sit 30 ps from the mean and the 5% derate applies on top, which gives the worst
input figure. The budgets are listed in the following table.

==== ===== ============= =============== ================ ================
Link Edge  External (ps) Input path (ps) Output path (ps) Worst input (ps)
==== ===== ============= =============== ================ ================
rx   west  380           500             533              448
fb   west  450           430             463              381
tx   east  420           460             493              410
ack  north 470           410             443              362
APB  south 4,000         5,939           5,972            5,628
==== ===== ============= =============== ================ ================

The tightest path is ``ack_ready``, which must reach the load enables of about
115 flops in 362 ps. ``tx_grant_ready`` has 410 ps for the grant register.

13.4 Throughput
---------------

The rates in the following table follow from the bank schedule of section 3.

============================= ================== =================== ===============
Case                          Arrivals per cycle At 1.0625 GHz (M/s) At 941 ps (M/s)
============================= ================== =================== ===============
800 GbE at 256-byte fragments .                  390.6               .
Requirement                   .                  531.0               .
One bank, in-window traffic   0.5                531.25              531.35
64 transfers over eight banks Up to 1.0          Up to 1,062.5       Up to 1,062.7
============================= ================== =================== ===============

A bank allows one arrival every two cycles, which is just above the limit, and
each merge operation takes the place of an arrival. The sustained figure therefore
comes from the workload over all banks. With 64 transfers spread evenly, a bank
sees one arrival every eight cycles, and the rx and ack links, one transfer per
cycle each, set the rate. The all-bank figure is an estimate until the workload
run measures it, and all rates rest on the behavioural SRAM models.

13.5 Overflow table
-------------------

Up to run R12 the overflow table was shared by the four pipelines and lay in
the half-density band through the middle of the field. Its lookup in M, its
set or allocation in U and its clear in W ran from each pipeline's registers
to the table's registers and back within one cycle, 55 to 75 um each way from
the pipelines' centroids. Run R6 missed setup by 650.3 ps on such a path, and
the sign-off of run R11's ECO by 212.5 ps (pipeline 2's ``u_bank`` through the
table's lookup to ``w_map_high``), with 935 endpoints failing, nearly all
between the pipelines and the table.

Each pipeline now holds the entries that it owns in a view of its own (section
5.3), placed beside it (section 9.2). The lookups, sets, releases and clears
stay inside the pipeline's own area, and no cycle is added. Only the
allocation crosses: each pipeline's allocation request reaches the ranking of
the free entries, which all views' valid bits feed, and the grant and entry
return within U. On the global routing stage's routes of run G2 (plan e, 20
passes, before repair, wire capacitance x 1.25 at SS) setup reads -196.1 ps
against -384.2 ps for the shared table (run R12); on a 3-pass route of plan b
it read -74.2 ps with no path between a pipeline and the table among the 20
worst. After the stage's repair, plan e reads -264.9 ps (R12: -297.0 ps):
each view's flops spread over about 24 by 77 um beside its pipeline, so the
lookups still cross tens of microns (read from the placement, not traced path
by path), and the repair at global routing leaves long nets unbuffered (run
G2, section 3).

13.6 Latency
------------

Latency without contention is 7 cycles, 6.59 ns at 941 ps, from the rx transfer
to ``ack_valid`` (section 3). The depth mux sits inside M, so the split window
macros add no cycle. Without contention, a merge operation's event follows its
arrival's event by at least four cycles.
