..
   ==========================================================================
   integration.rst : notes for placing mrt in the NIC
   ==========================================================================

===========================
Arras-MRT integration notes
===========================

1. Block
========

``mrt`` is the multipath fragment sprayer and reorder tracker of one 800 GbE
port, delivered as a hard macro. The NIC holds two instances, one per port. Each
instance has its own clocks, resets, APB port and scan chains, and the two share
nothing.

The die is 171.018 um wide and 254.610 um tall, with 464 signal pins and its
supply on M9 straps (specification, sections 9 and 11). The outline is fixed
at RTL freeze (specification, section 9.1).

2. Clocks
=========

The block takes the two clocks in the following table. In scan shift both run at
100 MHz.

===== ============================ ==================================== ====================
Clock Frequency                    Source                               Pin
===== ============================ ==================================== ====================
clk   1.0625 GHz (941 ps)          NIC clock spine from the MAC complex South edge, west end
pclk  100 MHz, asynchronous to clk APB clock of the NIC                 South edge
===== ============================ ==================================== ====================

Port budgets count from the mean arrival of clk at the block's registers, which
lies up to 350 ps after the clk pin, and the NIC balances the registers at the
other end of each link against it. The SDC files of the hand-off name the
register whose arrival stands for the mean. The timing model's arcs count from
the clk pin with the block's latency inside them, and the model gives the
earliest and latest register arrival as the clock tree path of the pin
(section 8.3).

The clock's arrival at the block's sinks on run R18's final database and its
extraction is given in the following table, in ps after the edge at the clk
pin (project clock script, SRAM clock pins included; sign-off's mean over the
registers alone in parentheses). The NIC balances the two instances and the
registers at the far end of each link against the mean.

====== ======== =============== ======== =====
Corner Earliest Mean            Latest   Skew
====== ======== =============== ======== =====
SS     244.9    282.1 (263.5)   317.5    72.6
TT     .        . (210.2)       .        .
FF     172.7    194.1 (181.7)   223.3    50.6
====== ======== =============== ======== =====

3. Resets
=========

The two resets are given in the following table. Each may be asserted and
released at any time against its clock, because the block synchronizes both
edges, and each may be applied alone (interface specification, section 8).

======= ====== ================= ============== ====================
Reset   Domain Polarity          Minimum length Clocks during reset
======= ====== ================= ============== ====================
rst_n   clk    Low, asynchronous 50 ns          clk and pclk running
presetn pclk   Low, asynchronous 50 ns          clk and pclk running
======= ====== ================= ============== ====================

After ``rst_n`` is released the block clears its memories, which takes about 260
clk cycles (245 ns). Until then the ready outputs are low and an APB access ends
with ``pslverr``. The pclk side learns that the core is ready two or three pclk
cycles later, so an access about 275 ns after release is performed, and
``STATUS.init_done`` shows the end of the sweep.

4. Port timing
==============

Every port meets buffers only inside the block (specification, section
9.4): each input's net reaches buffers and nothing else, and each output is
driven by a buffer within 20 um of its pin. Behind the buffers the data inputs
reach their registers directly or, for 16 ``rx_desc`` bits and the valids and
readys, through a gate, and each output comes from a register. The NIC must meet the external delays in the following table,
counted from the mean clk arrival at the block's registers. Sign-off drives the
inputs with ``BUFx4_ASAP7_75t_L`` and loads the outputs with 10 fF, and drives
the clock pins with ``BUFx8_ASAP7_75t_L``. The NIC's drivers should be no weaker
and its loads no larger.

=================== =============== ===== ==================== ======= =======
Link                Ports           Edge  Clock                Maximum Minimum
=================== =============== ===== ==================== ======= =======
Receive parser      rx_*            West  clk                  380 ps  0 ps
Path feedback       fb_*            West  clk                  450 ps  0 ps
Ack generator       ack_*           North clk                  470 ps  0 ps
Transmit scheduler  tx_*            East  clk                  420 ps  0 ps
APB                 psel to pslverr South pclk                 4 ns    0 ps
Every port in shift *               .     clk or pclk at 10 ns 4 ns    0 ps
=================== =============== ===== ==================== ======= =======

The maximum is the time that the NIC uses outside the pin. The minimum of 0 ps
means that an input may change right after the clock edge, and that the NIC needs
no hold time from an output.

``ack_ready`` and ``tx_grant_ready`` act on the output register in the cycle in
which they arrive, so they get no extra register stage and must meet the full
budget of their link.

5. Pins and placement
=====================

Receive descriptors and path feedback are on the west edge, ack events on the
north edge, transmit requests and grants on the east edge, and clocks, resets,
APB and scan on the south edge, with ``clk`` at its west end (specification,
section 9.4). West and east pins are on M4 and north and south pins on M5. The
macros stand in columns along the west and east edges, so the rx pins lie in
the gap between the banks in the middle of the west edge, and the feedback and
transmit pins in the south 39 um of the west and east edges.

The block may be placed unrotated (R0) or mirrored about the vertical axis (MY).
Mirroring swaps the west and east edges and moves ``clk`` to the southeast
corner. The block uses all layers up to M9 inside its outline, so no NIC signal
may cross it.

6. Power
========

``VDD`` and ``VSS`` are the M9 straps of the block's mesh, and the LEF lists them
as pins. The NIC grid must connect to each strap.

The drops of the NIC grid and of the block add, and their sum must stay within
3% per rail. The block takes at most 2% for its own grid, from its M9 pins to
the cells, and the NIC grid must hold the block's M9 straps within 1% of the
supply (specification, section 11). The present grid, with M6 and M7 straps
over the macros only, dropped 1.86% on VDD and 2.46% on VSS at 139.4 mW
(TT, workload run) in the sign-off of run R18 (estimates on the abstract SRAM
models, with ideal supplies on the M9 pins). VSS is over the block's 2% share,
so until the grid is strengthened the NIC grid must hold the block's VSS
straps within 0.54%.

7. Scan
=======

The block has eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6
are clocked by clk and chain 7 by pclk, and all shift at 100 MHz with ``scan_en``
high. ``scan_en`` must be 0 in functional use. Each flop of a chain inverts its
data, so the pattern tool needs the length of each chain, which comes with the
netlist.

8. Hand-off views
=================

8.1 Views
---------

``make views`` builds the views into ``build/mrt/views`` from the final database
(``6_final.odb``) and its extraction (``6_final.spef``), and ``make check_views``
reads them back. They are listed in the following table. They have been built
and checked on the final database of run R18. That run's sign-off leaves one
goal open (``signoff/pending``), so the block is not signed off.

================== ============================ ==================================================
View               File                         Content and use
================== ============================ ==================================================
GDS                mrt.gds                      Layout streamed by the GDS stage. The SRAM cells
                                                are empty, because the platform's macros have no
                                                layout
LEF                mrt.lef                      Abstract for placement and routing of the NIC
Liberty            mrt_SS.lib, mrt_TT.lib,      Timing models of the func mode at SS, TT and FF,
                   mrt_FF.lib                   TT for the power figures; read with ``-max``
Liberty            mrt_SS_early.lib,            The same models with the earliest clock-to-output
                   mrt_TT_early.lib,            (section 8.3); read with ``-min``
                   mrt_FF_early.lib
Netlist            mrt.v                        Timing netlist, without fillers and tap cells
Netlist            mrt_physical.v               Every cell with its supply pins, for LVS and the
                                                merge
SPEF               mrt.spef                     Parasitics of the final layout, one extraction for
                                                every corner
SDC                mrt_func.sdc, mrt_shift.sdc  Constraints of the two modes, for flat timing with
                                                mrt.v and mrt.spef
Release compliance .                            Withdrawn-shape check over the netlists and the
                                                memory set (``check_all.sh final``): none found
                                                on run R18
================== ============================ ==================================================

``mrt.gds`` and ``mrt.spef`` are links to the stage outputs. ``write_sdc`` writes
both SDC files from the block's own constraints, with each port budget's
reference register resolved, so they read without any script of this
repository. The reference register is chosen with SS, TT and FF loaded, as the
one nearest the mean clk arrival over all three.

8.2 Abstract
------------

The abstract is written with ``write_abstract_lef -bloat_occupied_layers``. Its
content on run R18's database is given in the following table.

================= ================================================================
Item              Value
================= ================================================================
Size              171.018 x 254.610 um
Signal pins       464: west 132 and east 116 on M4, north 114 and south 102 on M5
Supply pins       ``VDD`` and ``VSS``, eight M9 straps each, 1.6 um wide at a
                  21.6 um pitch
Obstructions      The whole outline on M1 to M9 and on the Vt implant layers
================= ================================================================

``make check_views`` found the pins on their planned edges in the planned
counts, and the supply pins on M9 only, with every M9 strap of the grid among
them.

8.3 Timing model
----------------

Each model is written by ``write_timing_model`` in a session with one corner
loaded (``flow/stages/views.tcl``). With several corners loaded, the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. TT reads the platform's TT
libraries, picked as for the other corners (``flow/lib/libraries.tcl``).

A model is written from a copy of the func SDC without ``set_driving_cell`` and
``set_load``, and the tool leaves out the derates and the uncertainty. A driving
cell on the clock port would be counted into every arc, and an output load read
after the parasitics stays in every clock-to-output table, to which the NIC then
adds its own load (35.5 ps at ``fb_ready`` at SS on run R6).

The model holds the arcs in the following table. The block's own clock
latency is included in every arc.

=================== ======= =====================================================
Arc                 Count   Content
=================== ======= =====================================================
Setup to clk, pclk  169     One value for a rising and one for a falling input
Hold to clk, pclk   167     As setup. The resets have setup (recovery) arcs only
Clock to output     222     Delay and slew at seven loads up to 46 or 92 fF
Clock tree path     2 x 2   Earliest and latest register arrival of clk and pclk
=================== ======= =====================================================

``write_timing_model`` writes one clock-to-output table per output and edge,
from the latest path to the port, and a Liberty arc has no separate earliest
value. So that the NIC does not read the block's output hold from the latest
path, the same session writes an early model, ``mrt_CORNER_early.lib``
(library ``mrt_CORNER_early``), for ``read_liberty -min``, with
``mrt_CORNER.lib`` read with ``-max``. Its only change is in the
clock-to-output tables: each is moved by the earliest less the latest arrival
at the port for that output, clock and edge, as the session times the block
without its derates. The earliest and the latest path end in the same port
driver on the same net, so the move is taken as the same at every load. On run
R18 the moves were -25.1 to -7.3 ps at SS, -18.4 to -4.9 ps at TT and -14.7
to -3.5 ps at FF.

The clock tree paths of run R18's models are given in the following table,
rise and fall at the clock pin, in ps.

====== ================= ================= =============== ===============
Corner clk earliest      clk latest        pclk earliest   pclk latest
====== ================= ================= =============== ===============
SS     219.9, 236.4      296.4, 319.9      47.4, 51.8      51.5, 56.0
TT     178.4, 188.4      239.8, 255.4      36.9, 38.4      40.4, 42.0
FF     156.7, 163.5      209.9, 222.6      31.3, 31.6      34.4, 34.8
====== ================= ================= =============== ===============

The model leaves out the following, which flat timing with ``mrt.v``,
``mrt.spef`` and the SDC files covers:

* The block's derates (5% on cells and wires, 10% on the SRAMs' delays and
  input checks) and the clock uncertainty. The NIC's own derate applies to the
  model's arcs.
* The input edge. Setup and hold are single values found with an ideal edge
  at the pin.
* Hold at the outputs, if the NIC reads ``mrt_CORNER.lib`` alone: that model
  has only the latest clock-to-output, and the early model is needed for hold.
* The resistance of the wire between an output's driver and its pin. The NIC's
  load is taken at the driver, which stands within 20 um of the pin.
* The bound of 941 ps from ``rst_n`` and ``presetn`` to their synchronizers, the
  internal paths and the shift mode.

8.4 Checks
----------

``scripts/check_views.py`` reads each view with the tool that consumes it and
compares it with the block, as given in the following table. Every read
warning counts as a failure.

======== ================== ===================================================================
View     Read by            Compared with
======== ================== ===================================================================
LEF      OpenROAD           Die, ports and pin shapes of the database. Edge, layer and count
                            of every pin against the interface table (section 2 of the
                            interface specification) and the pin plan (section 9.4 of the
                            specification), ``clk`` and ``rst_n`` positions, no west or east
                            pin facing a macro. M1 to M7 obstructed over the outline. Supply
                            pins on M9 only, with every M9 strap of the grid among them
GDS      KLayout            One top cell ``mrt``, the database's instance count, the die
Netlists OpenROAD           Instance counts of the database, ports of the block
SPEF     OpenROAD on mrt.v  Unannotated drivers, as many as on the database
SDC      OpenROAD on mrt.v  No reference outside the file, both clocks, ``check_setup`` clean
Liberty  OpenROAD           Port slacks of the routed block at the same corner
======== ================== ===================================================================

For the Liberty, the model is instantiated alone in a top whose ports match the
block's (``mrt_CORNER.lib`` read with ``-max``, ``mrt_CORNER_early.lib`` with
``-min``), and both it and the flat block (database and SPEF) get the same
constraints: the SDC's clocks, propagated, ``scan_en`` at 0, the SDC's 10 fF
load, input and output delays of 0 on each port's clock, and no driving cell,
derate or uncertainty. A port's worst setup and hold slack is then the period
less its arc on both sides, so that any difference is the model's own error.
The resets are left out, since the exceptions that bound them name cells
inside the block. ``--drivers`` adds the SDC's driving cells on both sides,
which shows what the ideal input edge of the model leaves out, and is not part
of ``make check_views``.

The tolerance is 5 ps for every arc. A model error reaches the NIC's slack
unchanged, and the hold uncertainty of 10 ps is the margin that the SDC gives
every hold check of a link. Half of it is left to the model and half to the
NIC's own clock, and setup takes the same bound.

8.5 Results on run R18
----------------------

On run R18's final database (``runs/route_r18.rst``) every part of
``make check_views`` passes. The abstract has its 464 signal pins on their
planned edges (west 132, north 114, east 116, south 102) and its supplies on
M9 only. The GDS and ``mrt_physical.v`` hold the block's 663,914 instances,
and ``mrt.v`` the 106,555 that remain without fillers and tap cells. The SPEF
has 1,131 drivers without parasitics, as many as the database, and both SDC
files read without a reference outside them. The model's arcs differ from flat
timing of the routed block as given in the following table, as model less flat
in ps, with no port beyond the 5 ps tolerance. A positive difference means that
the model reads better than the block.

============ ===== =============== =============== ===============
Check        Ports SS              TT              FF
============ ===== =============== =============== ===============
Input setup  167   -0.0 to +0.0    -0.0 to +0.0    -0.0 to +0.0
Input hold   167   -0.0 to +0.0    -0.0 to +0.0    -0.0 to +0.0
Output setup 222   +0.5 to +2.6    +0.5 to +2.4    +0.5 to +2.2
Output hold  222   -2.2 to -0.5    -2.0 to -0.4    -1.9 to -0.4
============ ===== =============== =============== ===============

Two changes brought the model within the tolerance. Runs R6, R11 and R13 read
output hold up to 23 to 30 ps better than flat timing, because the model had
only the latest clock-to-output; the early models of section 8.3 give the
earliest. And ``scan_out``, ``fb_ready`` and ``ack_event[104]`` to ``[109]``
were driven over 60 to 250 um of wire whose resistance the model does not
see, so their setup read up to 41 ps better (run R6) and 10 ps better (run
R14); the ECO now puts a buffer at the pin of every output driven from more
than 20 um away (specification, section 9.4).
