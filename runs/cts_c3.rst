..
   ==========================================================================
   cts_c3.rst : clock tree rebuilt for insertion and skew
   ==========================================================================

=================================================
Run C3: clock targets met on placement parasitics
=================================================

The clock tree of run R2 (commit d920e8c) missed all three clock targets. The
project's clock script measured it at SS as follows:

.. code-block:: text

   latest arrival                    403.9 ps
   skew                              107.7 ps
   insertion delay                   403.9 ps      350 ps   FAIL
   skew                              107.7 ps       80 ps   FAIL
   port register offset               68.5 ps       30 ps   FAIL

The reports showed four causes. Each level of the tree costs 28 to 30 ps, of
which only about 0.1 ps/um is wire, so depth sets the insertion delay. The tree
builder drives the register tree through a split buffer of its own, which adds
about 27 ps to every flop. It also puts the 128 clock gates of the sprayer on a
shallow tree of their own, so that the 2,300 gated flops arrive about 45 ps
ahead of the ungated ones. Finally, a few leaves are reached by a detour of the
H-tree and arrive well after the rest.

Run C3 rebuilds the tree with ``flow/mrt/clock.tcl`` of commit 36b593c.
Clusters of 50 flops under BUFx12 leaves take one level off the tree, and the
split buffer is removed. In two rounds, the latest leaf more than 15 ps after
the mean under each branch is moved one level up. Each clock gate gets up to
four BUFx4 ahead of its clock pin (40 in all), so that its flops land on the
ungated mean, and each SRAM clock pin gets a BUFx8 of its own hung on the leaf
or the net above it. The clock buffers are SLVT. The placement is that of run
R2, the stage ran on 4 threads, and the parasitics are placement estimates with
clock wires on M5. The figures before and after are given in the following
table.

=============================== =========== =========== =========
Figure                          R2          C3          Limit
=============================== =========== =========== =========
Latest clk sink at SS (ps)      403.9       338.6       350
Skew at SS (ps)                 107.7       67.4        80
Port register offset at SS (ps) 68.5        24.1        30
Latest clk sink at FF (ps)      262.1       238.9       350
Skew at FF (ps)                 83.9        55.9        80
Port register offset at FF (ps) 53.3        21.5        30
Post-tree setup WNS at SS (ps)  -165.5      -60.5       .
WNS after repair (ps)           0.0         0.0         .
Hold buffers                    2,475       1,405       .
SLVT share of cells             0.4%        1.2%        35%
=============================== =========== =========== =========

The project's clock script passes at both corners on this database, with 11.4
ps of margin on insertion and 5.9 ps on the port registers at SS. The figures
rest on
estimated wires with M5 resistance, and the clock nets are routed on M4 to M7,
so they must be measured again on the routed database. Clock pin slew reached
67 ps at SS on a gated flop of the sprayer, and the 60 ps limit at the typical
corner was not measured. Run C3 stopped at the tree stage. The routed run R2
still has the earlier tree.
