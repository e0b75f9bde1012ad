..
   ==========================================================================
   route_r3.rst : make-driven pass to global routing with the new tree
   ==========================================================================

========================================================
Run R3: same congestion, and the tree slows on the wires
========================================================

Run R3 is ``make global_route MRT_THREADS=8`` on commit e5af40d, so it carries
every fix of run R2: macros on the M4 track pitch, placement on the router's
layers, and the clock tree of run C3. Each stage ran from the committed scripts
through make. Floorplan took 93 s, placement 553 s, the clock tree stage about
9 minutes and global routing 2,427 s.

Placement met timing (worst slack 0.0 ps) with 118,883 cells. The clock tree
stage repaired setup to -0.1 ps with 256 buffers and hold with 1,909, which
left 122,041 cells at 58.6%. The project's clock script passed on this database
at both corners, on placement parasitics:

.. code-block:: text

   SS  insertion delay   337.9 ps   skew 68.7 ps   port register offset 26.6 ps
   FF  insertion delay   240.4 ps   skew 63.6 ps   port register offset 25.6 ps

Global routing ended with the same congestion as in R2:

.. code-block:: text

   M2              903051        897738           99.41%            18 /  2 / 216051
   M4              929598        893395           96.11%            16 /  2 / 193725
   M6              709254        691511           97.50%            14 /  2 / 138377
   Total          5446390       4367332           80.19%            56 / 42 / 659337
   [INFO GRT-0018] Total wirelength: 3041546 um

On global-routing parasitics the stage reports a setup WNS of -352.5 ps, a TNS
of -439.6 ns and a worst hold slack of -192.7 ps. The clock latency reaches
609.2 ps at an update pipeline register against 288.4 ps at a sprayer register:

.. code-block:: text

   Clock clk
     609.2 source latency tracker.update[2].pipeline.w_clear[3]_reg/CLK ^
    -288.4 target latency sprayer.path[58].weight[0]_reg/CLK ^
     348.8 setup skew

The tree was built and balanced on M5 wire estimates, and the global router
detours its nets through the full horizontal layers, so the figures of run C3
do not survive routing. The clock nets need routing resources of their own (a
non-default rule with reserved tracks, or a trunk on M7 as the specification
plans) once the congestion is relieved. The fixes of R2 therefore left the
overflow where it was (659,337 against 659,067 tracks), which confirms that the
cause is the size and arrangement of the design and not the flow settings.

The figures before and after are given in the following table.

======================================== =========== ===========
Figure                                   R2          R3
======================================== =========== ===========
Placed cells                             117,985     118,883
Hold buffers in the clock tree stage     2,475       1,909
Clock script at SS, insertion (ps)       403.9       337.9
Clock script at SS, skew (ps)            107.7       68.7
Global routing overflow (tracks)         659,067     659,337
Global routing usage                     79.8%       80.2%
Setup WNS on global routing (ps)         not run     -352.5
Hold on global routing (ps)              not run     -192.7
======================================== =========== ===========

Detailed routing was later started on this database (``make detail_route
MRT_THREADS=8`` at commit d9b0508, whose flow files match e5af40d) to measure
its memory on this congestion. The log shows the first pass growing by about
1 GB for each percent of the design:

.. code-block:: text

   Completing 10% with 0 violations.
   elapsed time = 00:08:12, memory = 16217.70 (MB).
   Completing 20% with 0 violations.
   elapsed time = 00:23:30, memory = 26218.04 (MB).

At that rate the pass needs about 100 GB, against the machine's 47 GB, so it
was stopped at 20%. No detailed route of this netlist exists.
