..
   ==========================================================================
   estimate_e1.rst : global-route wire estimates against extraction
   ==========================================================================

=====================================================
Run E1: global-route estimates against extraction
=====================================================

Run R11's global routing stage repaired setup to -134.3 ps on its own wire
estimates, and the extracted parasitics of its detailed route of the same
cells read -292.9 ps (``route_r11.rst``). Run E1 measures that gap and sets
the global routing stage's estimate to close it.

1. Method
=========

Run E1 read run R11's ``5_1_grt.odb`` (global routes after the repair) in
OpenROAD on 3 threads, estimated the parasitics from the global routes
(``estimate_parasitics -global_routing``) with the platform's layer values and
with the capacitance of M2 to M7 scaled by 1.2, 1.25 and 1.3, and compared the
timing with that of the SPEF that the ECO stage of commit ebd5290 extracted
from the 21-pass detailed route. Detailed routing changes no cell, so both
describe the same netlist. The endpoints compared are those of the 300 worst
paths of each path group on the extracted parasitics whose clocks are both
``clk`` (305 endpoints). The APB paths, which cross clocks under a maximum
delay, are left out.

2. Results
==========

The slack of each estimate is given in the following table with its median
offset from extraction over the 305 endpoints (extracted minus estimated, so a
negative offset means that the estimate was optimistic) and the 10th and 90th
percentiles.

============ ========== ========== ========== ======== ====== ======== ======== ========
Estimate     Setup SS   TNS SS     Hold FF    Slew     Cap    Median   10th     90th
             (ps)       (ns)       (ps)       pins     pins   (ps)     (ps)     (ps)
============ ========== ========== ========== ======== ====== ======== ======== ========
Platform     -134.3     -38.7      -59.4      3,657    9      -93.3    -136.9   -54.0
x 1.2        -245.9     -174.3     -76.3      7,301    43     -18.7    -64.1    +10.4
x 1.25       -274.0     -223.2     -80.6      8,323    60     -2.7     -45.3    +28.9
x 1.3        -302.2     -277.7     -85.0      9,303    73     +12.8    -27.9    +48.1
Extracted    -292.9     -166.2     -46.6      8,752    30     .        .        .
============ ========== ========== ========== ======== ====== ======== ======== ========

The slew and capacitance counts of the platform row are those of the global
routing stage's own report (``5_1_grt_scenes.rpt``), whose estimate this is.

On every 50th signal net (970 nets with at least 0.05 fF of wire), extraction
gave 1.15 times the estimated wire capacitance in all. The ratio grows with
the net: 0.73 below 1 fF, 1.08 from 1 to 3 fF, 1.12 from 3 to 10 fF and 1.23
above 10 fF, so the long nets of the critical paths are the ones estimated
short.

The worst extracted path shows how the estimate misled the repair. From
``update[0].pipeline.w_base_mask[17]_reg`` a BUFx2 drives ten loads on 72.2
fF, its output slews at 474 ps, and the wire to the next buffer adds 209 ps;
the two buffers and that wire take 467 ps of the 1,047 ps from the flop's
output to the endpoint.

3. Decision
===========

The global routing stage estimates wire capacitance at 1.25 times the
platform's values at the slow corner (commit 9d362f2), which put the median
offset within 3 ps and setup within 19 ps of extraction. Hold at the fast
corner keeps the platform's values, which already read it 12.8 ps worse than
extraction. What this does to the repair, and to slack after detailed
routing, is for the next routed run to show.
