..
   ==========================================================================
   interface.rst : ports, fields, registers and behaviour of mrt
   ==========================================================================

=====================================
Arras-MRT interface specification
=====================================

1. Overview
===========

The block ``mrt`` tracks the arrival of fragments for up to 2,048 open transfers and
reports each arrival to the ack generator, and it assigns a path entropy to every
transmit request from a weighted table of 64 paths. Both functions run on the core
clock ``clk`` (1.0625 GHz, period 941 ps). Control, status, counters and the path
table are reached over an APB port on ``pclk`` (100 MHz), which is asynchronous to
``clk``. This document fixes everything that can be seen at the ports and in the
registers. It is the reference for the reference model and for the testbench.

2. Ports
========

Every port is listed in the following table. Each valid/ready link transfers one
word in every cycle in which valid and ready are both high at the rising edge of
``clk``. A sender must hold its word and valid until the transfer takes place.

=================== ===== ===== ======== ======= ==========================================
Port                Dir   Width Clock    Edge    Function
=================== ===== ===== ======== ======= ==========================================
clk                 in    1     .        south   Core clock, enters at the west corner
rst_n               in    1     async    south   Core reset, active low
rx_valid            in    1     clk      west    Descriptor valid
rx_ready            out   1     clk      west    Descriptor ready, registered
rx_desc             in    96    clk      west    Fragment descriptor (table 3.1)
fb_valid            in    1     clk      west    Path feedback valid
fb_ready            out   1     clk      west    Path feedback ready, registered
fb_data             in    32    clk      west    Path feedback word (table 3.4)
ack_valid           out   1     clk      north   Ack event valid
ack_ready           in    1     clk      north   Ack event ready
ack_event           out   112   clk      north   Ack event (table 3.2)
tx_req_valid        in    1     clk      east    Transmit request valid
tx_req_ready        out   1     clk      east    Transmit request ready, registered
tx_req              in    48    clk      east    Transmit request, opaque
tx_grant_valid      out   1     clk      east    Grant valid
tx_grant_ready      in    1     clk      east    Grant ready
tx_grant            out   64    clk      east    Grant (table 3.3)
pclk                in    1     .        south   APB clock
presetn             in    1     async    south   APB reset, active low
psel                in    1     pclk     south   APB select
penable             in    1     pclk     south   APB enable
pwrite              in    1     pclk     south   APB direction, 1 for a write
paddr               in    12    pclk     south   APB byte address
pwdata              in    32    pclk     south   APB write data
prdata              out   32    pclk     south   APB read data
pready              out   1     pclk     south   APB ready
pslverr             out   1     pclk     south   APB error
scan_en             in    1     .        south   Scan shift enable, 0 in functional use
scan_in             in    8     clk/pclk south   Scan chain inputs, chain 7 on pclk
scan_out            out   8     clk/pclk south   Scan chain outputs, chain 7 on pclk
=================== ===== ===== ======== ======= ==========================================

Every input is captured in a register and every output comes from a register.
``ack_ready`` and ``tx_grant_ready`` act on the output register in the same cycle,
so ``ack_valid`` and ``tx_grant_valid`` can stay high with a new word in every
cycle. ``rx_ready``, ``fb_ready`` and ``tx_req_ready`` are registered and each
input has a skid entry, so a link can still transfer in the cycle after ready
falls, and a sender that keeps valid high gets one word through per cycle.

3. Fields
=========

3.1 Fragment descriptor
-----------------------

The fields of ``rx_desc`` are given in the following table, from bit 0.

========== ======= ===========================================================
Field      Bits    Meaning
========== ======= ===========================================================
transfer   10:0    Transfer number, 0 to 2,047
sequence   26:11   Fragment number within the transfer
entropy    42:27   Path entropy the fragment travelled on
length     58:43   Fragment length in bytes
last       59      The fragment is the last one of its transfer
retransmit 60      The fragment was sent again (not used)
ecn        61      The fragment carried an ECN mark
generation 62      Generation of the transfer number
reserved   95:63   Ignored
========== ======= ===========================================================

Only entropy bits 5:0 are used (as the path). The length is added to the
``RX_BYTES`` counter. The retransmit flag and the reserved bits are not read.

3.2 Ack event
-------------

The fields of ``ack_event`` are given in the following table, from bit 0.

============ ======== ==========================================================
Field        Bits     Meaning
============ ======== ==========================================================
sack         63:0     Bit i set: fragment cumulative + i has been received
cumulative   79:64    Window base after the update: every fragment below it has
                      been received
transfer     90:80    Transfer number
population   97:91    Number of bits set in sack, 0 to 64
path         103:98   Entropy bits 5:0 of the arrival, 0 in a merge event
duplicate    104      The fragment had been received before, nothing changed
nack         105      The fragment could not be recorded and must be sent again
out_of_range 106      The fragment lies at or past the expected count, or its
                      sequence is 32,767 or more, not recorded
stale        107      The fragment belongs to the other generation of an open
                      transfer, nothing changed
complete     108      The transfer is complete after this event
merge        109      The event comes from a merge operation, not an arrival
ecn          110      Echo of the arrival's ECN flag, 0 in a merge event
generation   111      Generation of the transfer after the event
============ ======== ==========================================================

At most one of duplicate, nack, out_of_range and stale is set. An arrival with none
of them set was accepted.

3.3 Grant
---------

``tx_grant`` holds the request unchanged in bits 47:0 and the entropy of the chosen
path in bits 63:48.

3.4 Path feedback
-----------------

The fields of ``fb_data`` are given in the following table.

======== ====== ============================================================
Field    Bits   Meaning
======== ====== ============================================================
path     5:0    Path whose weight is adjusted
kind     8:6    0 clean ack, 1 ECN mark, 2 loss, 3 timeout, 4 to 7 no change
reserved 31:9   Ignored
======== ====== ============================================================

4. Reorder tracker
==================

4.1 Context and window
----------------------

Every transfer number has a context and a 64-bit arrival window. The context holds
the window base (15 bits), an open flag, the expected count (15 bits, 0 while
unknown) and the generation (1 bit). The window holds, for each fragment from the
base to the base plus 63, whether it has been received.

A transfer is idle when its open flag is 0, which is the state after reset. It is
open when the flag is 1 and it is not complete. It is complete when the flag is 1,
the expected count is known and the base equals it. A transfer has at most 32,767
fragments (sequence 0 to 32,766).

The one-bit generation tells two successive uses of a transfer number apart, and no
more. Every copy of a fragment of one use must therefore have left the network before
the next use of the same transfer number completes. A copy that arrives later reopens
the transfer under rule 3 of the table below, and the following use of that generation
then loses fragments as duplicates. A transfer number is used again only after its
previous use has completed, because until then a fragment of the other generation is
stale (rule 4).

4.2 Arrival rules
-----------------

An arrival with transfer T, sequence s, generation g and the last flag is handled by
the first rule in the following table that applies. Base, count and generation are
those of T at the time the arrival is handled, and all arrivals of one transfer are
handled in the order of their rx transfers.

== ============================================== =================================
#  Condition                                      Outcome
== ============================================== =================================
1  T is idle                                      T opens with base 0, count 0 and
                                                  generation g, then rule 5 on. T
                                                  stays open also when a later
                                                  rule gives out_of_range or nack
2  T is complete and g equals its generation      duplicate
3  T is complete and g differs                    T reopens with base 0, count 0
                                                  and generation g, then rule 5
                                                  on, and stays open as under
                                                  rule 1
4  T is open and g differs                        stale
5  s is 32,767 or more, or the count is known     out_of_range
   and s is at or past it
6  s is below the base                            duplicate
7  s is in the window and its bit is set          duplicate
8  s is in the window                             its bit is set
9  s is within 128 of the base, in the overflow   duplicate
   table already
10 s is within 128 of the base                    recorded in the overflow table,
                                                  or nack when no entry is left
11 s is 128 or more past the base                 nack
== ============================================== =================================

Rules 8 and 10 accept the fragment. When an accepted fragment has the last flag and
the count is unknown, the count becomes s + 1. After rule 8 the base advances over
every received fragment from the base onwards, and those bits leave the window.
When the base then equals the known count, the transfer is complete, and every
overflow entry of the transfer is freed. Completion needs the base to equal the count
exactly, so a sender that sends fragments past the last one before the last one
arrives can leave the transfer open for good.

The ack event of an arrival carries the context after the update: cumulative is the
new base, sack the window from the new base, and complete and generation the new
state. Rules 2, 4, 5, 6, 7, 9 and 11 record nothing, but every
update, whatever its rule, moves overflow bits into the window as section 4.3 gives.

4.3 Overflow table and merge operations
---------------------------------------

The overflow table holds fragments from 64 to 127 past the window base, which fall
in at most two blocks of 64. It has eight entries, shared by all banks. An entry holds a transfer, a block number
(sequence divided by 64) and a 64-bit map. A fragment under rule 10 sets its bit in
the entry of its transfer and block, or takes a free entry. When several arrivals
need a free entry in one cycle, they are served in the order of their update
pipeline number, and those left without one are NACKed. An entry whose map becomes
empty is free again. Otherwise only the completion of its transfer and rst_n free an
entry, so a transfer that stops short of completion keeps its entries, and while
all eight are held every fragment that needs a new entry is NACKed.

Whenever an update writes a window, every overflow bit that now lies inside the
window is moved into it and cleared from its entry. When the fragment at the new
base is among the bits moved, the transfer can advance further, and the tracker
schedules a merge operation for it. A merge operation reads the context and window
like an arrival without a fragment, advances the base, moves overflow bits again,
writes back and sends its own ack event with the merge flag set. It may schedule
another one. Until it has run, the base of the transfer is behind the fragments
received, so a fragment up to 64 past the true window can still be recorded in the
overflow table or NACKed, and the sack bit at the base can be set.

The run of an arrival covers the window as it stood before its own write moved
overflow bits in. Bits moved in at the new base are advanced over by the merge
operation, not by the arrival. An arrival dispatched in the cycle after another of the
same transfer can also miss the bits that the first one moved in, so its event can
show a base that a merge event then advances. Without contention this is an arrival
transferred in the next cycle, and under contention it can also be one that waited
behind the first in its bank queue. A fragment found among such bits is reported as a
duplicate. A merge operation with nothing left to do still sends its
event, also when an arrival completed the transfer in the meantime (the event then
has complete set and changes nothing). Whether an allocation finds the table full can depend on the cycle in which
another update frees an entry. An entry emptied by an update is free from the next
cycle.

4.4 Ordering
------------

Where requests meet, the outcome is given in the following table.

============================================ =========================================
Case                                         Outcome
============================================ =========================================
Arrivals and merge operations of one         Handled one at a time, arrivals in the
transfer                                     order of their rx transfers, and each
                                             sees the update of the one before. Their
                                             ack events leave in the order handled,
                                             so cumulative never goes back within a
                                             generation.
Ack events of different transfers            Order free
A merge operation and an arrival for the     The merge operation goes ahead of every
same bank                                    arrival for the bank not dispatched by
                                             the cycle in which the update that
                                             requests it writes back. Without
                                             contention these are the arrivals
                                             transferred five or more cycles after
                                             the requesting one.
Several overflow allocations in one cycle    Served by update pipeline number, the
                                             lowest first; free entries are taken from
                                             entry 0 upwards
Feedback and an APB write to the same path   The APB write wins; the feedback word is
in one cycle                                 counted but changes nothing
Counter increment and APB write to the       The written value is stored and the
counter in one cycle                         increment is lost
Grant pick and APB write to the path table   The pick uses the table before the write
in one cycle
============================================ =========================================

4.5 Throughput and latency
--------------------------

Latency is counted in ``clk`` cycles from the rising edge at which an rx transfer
takes place to the first rising edge at which ``ack_valid`` is high with its event.
Without contention (empty queues, ``ack_ready`` high, no other arrival for the same
bank in the cycles before) it is exactly 7 cycles. Without contention, a merge
operation's event follows its arrival's event by at least four cycles.

The sustained rate is measured over 4,096 steady cycles after the first ack event.
It is the mean, over every window of 2,048 consecutive cycles within them, of the rx
transfers counted in the window divided by the window's length in time. The mean is
needed because arrivals to one bank come in bursts of three every six cycles, so a
single window counts one more or one fewer depending on where it starts. With 64 transfers interleaved over all eight banks and ``rx_valid`` held
high, it is at least 531 M fragments/s. Each bank reads and writes a single-port
memory for every arrival, so arrivals that all go to one bank reach at most one
every two cycles (531.25 M/s), and each merge operation takes one arrival's place.

5. Sprayer
==========

Each of the 64 paths has an entropy (16 bits), a weight (8 bits), an enable and a
credit (8 bits). A pointer names the path after the last one picked. For every
request the sprayer picks the first enabled path with a non-zero credit at or after
the pointer, going round from path 63 to path 0, takes one from its credit, and moves
the pointer to the path after it. When no enabled path has credit, every credit is
loaded from its weight, and the first enabled path at or after the pointer is picked
in the same cycle with its credit loaded as its weight less one.

The grant is valid two cycles after its request is transferred. When no path is
enabled, ``tx_req_ready`` is low and the status bit ``no_path`` is set. A request that
is waiting when no path is enabled, in the skid entry as well, is held until a path is
enabled, and its grant then follows.

An accepted feedback word adjusts the weight of its path as the following table
gives. The minimum is at least 1, so an enabled path never reaches weight 0 through
feedback. Credits follow a weight change at the next reload. For a feedback word
transferred in cycle 0, the reload for a request transferred in cycle 1 or later uses
the new weight. A request transferred in cycle 0 or earlier whose grant is valid two
cycles after it uses the old weight, and one whose grant waited can have seen either.

======= =============================================
Kind    New weight
======= =============================================
clean   weight + 1, unless weight is at the maximum
ECN     the larger of weight - floor(weight / 8) and the minimum
loss    the larger of floor(weight / 2) and the minimum
timeout the larger of floor(weight / 2) and the minimum
other   unchanged
======= =============================================

The result of ECN, loss and timeout is raised to the minimum even where that is above
the old weight, and a clean ack leaves a weight at or above the maximum unchanged. An
APB write to a path register does not change its credit. A disabled path keeps its
credit until the next reload, which loads every credit, disabled paths included. A
path written with weight 0 is picked only in a reload cycle, and its credit stays 0.

6. Registers
============

The registers are 32 bits wide, at word addresses (``paddr`` bits 1:0 are ignored).
Counters are 32 bits, count up and wrap, and can be written. A write to a read-only
register is ignored. An access to an address not in the following table ends with
``pslverr`` and reads 0.

=========== ============= ==== ============ ==============================================
Address     Name          Type Reset        Content
=========== ============= ==== ============ ==============================================
0x000       ID            RO   0x4D525401   Block identifier
0x004       CONTROL       RW   0x00000003   0: rx_enable, 1: tx_enable
0x008       STATUS        RO   .            0: init_done, 1: no_path, 7:4 overflow
                                            entries in use (0 to 8)
0x00C       WEIGHT_LIMITS RW   0x0000FF01   7:0 minimum weight, 15:8 maximum weight
0x010       ARRIVALS      RW   0            rx transfers
0x014       ACKS          RW   0            ack transfers
0x018       DUPLICATES    RW   0            ack transfers with duplicate set
0x01C       NACKS         RW   0            ack transfers with nack set
0x020       OUT_OF_RANGE  RW   0            ack transfers with out_of_range set
0x024       STALE         RW   0            ack transfers with stale set
0x028       COMPLETIONS   RW   0            ack transfers with complete set, merge or not
0x02C       OVERFLOW      RW   0            overflow entries allocated
0x030       MERGES        RW   0            ack transfers with merge set
0x034       GRANTS        RW   0            tx_grant transfers
0x038       FEEDBACK      RW   0            fb transfers
0x03C       RX_BYTES      RW   0            sum of the length field of rx transfers
0x040+4b    STALL_BANKb   RW   0            cycles in which the descriptor at the
                                            head of the rx input stage is for bank b
                                            and is held because that bank's queue is
                                            full (b = 0 to 7)
0x400+4i    PATHi         RW   0x00010000   15:0 entropy, 23:16 weight, 24 enable
                                            (i = 0 to 63)
=========== ============= ==== ============ ==============================================

Bits that the table does not name read 0, and writes to them are ignored. ``prdata``
is 0 for a write and for an access that ends with ``pslverr``. A write of 0 to the
minimum weight stores 1. With ``rx_enable`` at 0, ``rx_ready``
is held low, and with ``tx_enable`` at 0, ``tx_req_ready`` is held low. A path
register reads back the current weight, which feedback changes.

7. APB access
=============

An access follows the APB protocol with wait states. The pclk side passes it to the
core through a four-phase handshake: a request level with the held address, data and
direction, and an acknowledge level with the held read data and error. Both levels
are idle at 0, and each is synchronized by two flip-flops. A further synchronized
signal, core_ready, tells the pclk side that the core is out of reset and
initialized. Every access therefore takes several ``pclk`` cycles.

In the access phase the pclk side starts the handshake when core_ready is 1 and the
acknowledge of the previous access has returned to 0. While that acknowledge is
still 1, ``pready`` stays low until it falls. When core_ready is 0 at the start, or
falls while the access waits, the access ends at once with ``pslverr`` and the
request is dropped. The core performs an access once, on the rising edge of a
request that it sees after its initialization. An access to an unmapped address goes
through the handshake, does nothing in the core and ends with ``pslverr``. When
core_ready is seen at 0 in the cycle in which the acknowledge arrives, the access ends
with ``pslverr``. At 100 MHz against 1.0625 GHz an access takes about six ``pclk``
cycles from the setup phase.

8. Resets
=========

Each domain has its own reset. Both clocks must run during either reset, and each
reset must be held low for at least 50 ns (five ``pclk`` periods). Assertion and
release both reach the logic through the domain's reset synchronizer, two ``clk`` or
``pclk`` cycles late for assertion and four for release.

rst_n alone clears every core register, the tracker's queues, pipelines, overflow
table and results, the path table (to the reset values above), the credits and the
counters, and the ack and grant outputs. After release the tracker clears every
context and window, 256 cycles, and then sets ``init_done``. Until then ``rx_ready``,
``fb_ready`` and ``tx_req_ready`` are low, ``ack_valid`` and ``tx_grant_valid`` are
low, and an APB access ends with ``pslverr``. An access in flight when rst_n is
asserted ends with ``pslverr`` unless the core had already performed it and its
acknowledge had reached the pclk side. It then ends normally, and a read returns the
value read before the reset. The access is never performed again.

presetn alone clears the pclk side and abandons an access in flight. A write that the
core had already seen is performed once; one that it had not seen is lost. The core
keeps running, and the first access after release is performed normally.
