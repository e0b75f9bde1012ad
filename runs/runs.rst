..
   ==========================================================================
   runs.rst : table of the implementation runs of mrt
   ==========================================================================

=============
Run table
=============

Each run of the flow that decided something is listed in the following table,
failed runs included. Timing is the functional mode at SS with scan flops,
clock gates, 5% OCV and 28 ps uncertainty. Up to placement it rests on
placement parasitics and ideal clocks, in the clock tree stage on placement
parasitics and the built tree, and from routing on extracted parasitics. Hold
is the worst hold slack of the same run. Overflow is the global router's total
in tracks, and DRC the router's violation count. Area is standard cells and
macros over the core. A run is named by the stage it reached and a
sequence number, and its record is the ``.rst`` file of that name.

===== ========================= =========== ========= =========== ======== ======== ========= ============= =================
Run   Commit                    Stage       WNS (ps)  TNS (ns)    Hold(ps) Overflow DRC       Area (util.)  Record
===== ========================= =========== ========= =========== ======== ======== ========= ============= =================
S1    ab6d7ec, 4 to 8 pipes     synthesis   .         .           .        .        .         86.8k cells   synth_pipes.rst
                                                                                              at 4 pipes
P1    ab6d7ec                   placement   -274.5    -522.9      +1.3     .        .         59.6%         place_p1.rst
P2    ab6d7ec, sprayer region   placement   -281.7    -559.4      .        .        .         59.4%         place_p2.rst
      not read by the placer
P3    ab6d7ec, sprayer region   legalizing  -382.8    -825.3      .        .        .         .             place_p2.rst
      with its group            failed
P4    07a8bc3                   placement   -168.7    -206.1      +1.4     .        .         59.9%         place_p4.rst
P5    b5afc9b RTL, 07a8bc3 flow placement   -6.1      -0.03       +8.1     .        .         57.5%         place_p5.rst
P6    d70da8c                   placement   +1.5      0.0         +6.1     .        .         57.5%         place_p6.rst
R1    d920e8c, placement        global      0.0 at    .           +10.0 at not      .         58.6% at      route_r1.rst
      timing driven only        route,      the tree              the tree ended              the tree
                                stopped
R2    d920e8c to f765792        detailed    0.0 at    .           +10.0 at 659,067  552,479   58.5% at      route_r2.rst
                                route, out  the tree              the tree          at 30%    the tree
                                of memory
C3    36b593c, R2 placement     clock tree  0.0       0.0         +10.0    .        .         58.2%         cts_c3.rst
P7    f765792, CI               placement   0.0       0.0         .        .        .         57.7%         .
R3    e5af40d, make             detailed    -352.5    -439.6      -192.7   659,337  .         58.6% at      route_r3.rst
                                route,      at global             at                          the tree
                                stopped     route                 global
                                                                  route
F1    d9b0508, plans A to T     placement,  +0.6      0.0         .        175,092  .         114,530       floorplan_f1.rst
                                global                                     (plan T)           cells
                                route                                                         (plan T)
R5    2f0ed60, make signoff;    detailed    -466.1    -208.3      -98.4    172,617  535,234   56.6% at      route_r5.rst
      ffbf0e4 for detailed      route,      at global at global   at       at 61.4% after     the tree
      route                     stopped     route     route       global   usage    pass 0
                                                                  route             (first
                                                                                    attempt)
R6    fc7cc03, make signoff     sign-off,   -650.3    -607.6      -234.7   172,617  535,234   56.6% at      route_r6.rst
      from a clean clone        GDS         routed    routed      shift    at 61.4% after     the tree
                                                                  SS       usage    pass 0
F2    5ee0a57 to 1634cf6,       placement,  -100.4    .           .        19,872   .         100,073       floorplan_f2.rst
      edge columns, plans Q1 to global                                     (Q3)               cells
      Q4                        route                                                         (plan Q3)
S2    74433fb, ABC against the  placement   +0.3      0.0         .        .        .         116,315       synth_s2.rst
      clock budget, not taken                                                                 cells
R7    120cd06, edge columns,    global      -231.1    -160.8      -36.1    17,381   .         53.6% at      route_r7.rst
      clean clone               route, no   at global at global   at       at 47.5%           the tree
                                repair      route     route       global   usage
                                                                  route
F3    120cd06 floorplan, centre placement,  -113.3    -8.7        .        2,276    .         105,785       floorplan_f3.rst
      band plans Q7 to Q14;     global                                     (Q13)              cells
      Q13 taken in fa961da      route                                                         (Q13)
R8    fa961da to b179494,       detailed    -41.1     -2.3        -1.6     1,532    106,006   55.9% after   route_r8.rst
      band plan, clean clone,   route, pass at global at global   at FF,   after    after     the repair
      both modes repaired       0 of up to  route     route       global   repair   pass 0
                                21                                route
G1    R8 repaired database,     global      -193.0    -26.2       -30.2    0 (e1)   .         111,892       route_g1.rst
      plans e1 to e3; e1 taken  route       (e1)      (e1)        at FF                       cells
      in 419fc34                                                  (e1)
R9    G1 plan e1, 2c24a34,      detailed    .         .           .        0        2,674     111,892       route_r9.rst
      12 threads                route,                                              after     cells
                                stopped in                                          pass 5
                                pass 6
F4    7f16cc0, R8 floorplan,    placement,  -143.4    -22.2       .        0 (Q15,  .         105,785       floorplan_f4.rst
      plans Q15 to Q19; Q15     global      (Q15, 20  (Q15)                20                 cells
      taken                     route       passes)                        passes)            (Q15)
R10   895a3b5, make signoff     clock tree  -0.7      -0.0007     +9.5 at  .        .         55.2% at      route_r10.rst
      from a clean clone; later (recorded)                        FF                          the tree
      stages not recorded
R11   R10's tree; 19dabb4 to    global      -134.3    -38.7       -59.4 at 0        .         111,869       route_r11.rst
      b278223, 12 threads for   route                             FF                          cells
      the detailed route        detailed    -291.2    -166.4      -46.7 at 0        1,737     .
                                route, pass (extrac-  (extrac-    FF                after
                                5           ted)      ted)                          pass 5;
                                                                                    107 after
                                                                                    pass 20
                                ECO         -292.9    -166.2      -46.6 at .        107       .
                                (ebd5290),  before    before      FF
                                out of      repair    repair      before
                                memory in                         repair
                                its route
                                sign-off of -292.9    -166.2      -46.6 at .        LVS 11    56.0%
                                the 21-pass                       FF                shorts;
                                route, no                                           DRC none
                                ECO (final                                          judged
                                b53d5ec)
                                ECO         -212.5    -42.7       +2.5 at  .        2,284     112,883
                                (b53d5ec),  (sign-    (sign-      FF                after     cells
                                routed from off)      off)                          pass 5;   (56.3%)
                                the guides,                                         LVS 111
                                capped at                                           shorts,
                                pass 5                                              DRC 79
E1    9d362f2, R11's global     estimate    -274.0    -223.2      -80.6 at .        .         .             estimate_e1.rst
      routes, capacitance x1.25 on global                         FF
      (x1.0 -134.3)             routes
C4    b53d5ec, R10's placement, clock tree  -1.7      -0.0023     +9.1 at  .        .         109,880       cts_c4.rst
      leaf clusters of 30                                         FF                          cells
      within 40 um
R12   288d218, C4's tree,       global      -297.0    -146.2      -56.7 at 0 before .         113,412       route_r12.rst
      estimates x1.25 at SS     route       (x1.25)   (x1.25)     FF       repair;            cells
                                                                           conges-            (57.0%)
                                                                           tion
                                                                           after
E2    R11's routed netlist,     estimate    -183.2    -159.0      .        .        .         .             estimate_e2.rst
      placement estimate, C     on
      x 1.5 (x 1.0 -43.1)       placement
G2    cb3d7ca RTL (table        global      -196.1    -217.7      -44.3 at 155 (e)  .         115,171       route_g2.rst
      views), flow of e97d13b;  route (e),                        FF                          (e, tree)
      plans a to f; e taken     before
      (no band, inflation)      repair
                                after       -264.9    -101.5      -17.1 at 155      .         120,862
                                repair                            FF
G3a   51df3da flow without the  clock tree  -112.6    -3.3        +7.0 at  .        .         110,343       route_g3.rst
      tree stage's electrical                                     FF
      repair (scan chains along global      -19.0     -0.3        +10.0 at none     .         110,430
      the tree)                 route                             FF
                                (x1.25)
G3    51df3da (scan chains in   clock tree  -4.6      -0.015      +7.0 at  .        .         110,350       route_g3.rst
      microns and along the     (x1.5)                            FF
      tree; repair on global    global      +0.8      0           +10.0 at none     .         110,418
      routes)                   route                             FF                          (56.2%)
                                (x1.25)
C5    clock tree of G3 with     clock tree  -4.2      -0.012      +6.1 at  .        .         110,353       cts_c5.rst
      late gates hung one level (x1.5)                            FF
      higher (R13's placement)  global      0.0       0           +10.0 at none     .         110,424
                                route                             FF
                                (x1.25)
R13   fa24bc7 (flow of          global      +0.8      0           +10.0 at none     .         110,418       route_r13.rst
      51df3da), make signoff    route                             FF                          (56.2%)
      from a clean clone        (x1.25)
                                routing     +27.6     0           -37.9 at .        9 after   .
                                stage                             SS (one           pass 5
                                (extracted)                       port)
                                final       +24.7     0           +2.7 at  .        8 after   110,491
                                (sign-off)  (sign-    (sign-off)  FF                ECO pass  cells
                                            off)                                    20; DRC   (56.2%)
                                                                                    and LVS
                                                                                    clean
R14   83f5748 (window pair      global      +2.3      0           -0.1 at  none     .         110,176       route_r14.rst
      gap, C5's tree) to the    route                             FF                          (56.2%)
      routing stage; ECO of     (x1.25)
      531e561 (port buffers)    routing     +26.3     0           -4.5 at  .        0 after   .
                                stage                             SS                pass 5
                                (extracted)
                                final       +28.0     0           +5.1 at  .        0 after   110,285
                                stage                             FF                ECO pass  cells
                                (own                                                7
                                extraction)
R15   R14's routing stage; ECO  final       +26.1     0           +6.6 at  .        0 after   110,300
      of e07fbaf (far outputs,  (sign-off)  (sign-    (sign-off)  FF                ECO pass  cells
      late gates ICGx2 SLVT)                off)                                    7; DRC    (56.2%)
                                                                                    and LVS
                                                                                    clean
R16   c78bc76 (constant         global      +2.3      0           -0.1 at  none     .         110,176       route_r16.rst
      output's own tie cell),   route                             FF                          (56.2%)
      make signoff from a       (x1.25)
      clean clone               routing     +26.3     0           -4.5 at  .        0 after   .
                                stage                             SS                pass 5
                                (extracted)
                                final       +27.9     0           +7.0 at  .        0 after   110,300
                                (sign-off)  (sign-    (sign-off)  FF                ECO pass  cells
                                            off)                                    7; DRC    (56.2%)
                                                                                    and LVS
                                                                                    clean
R17   d4ab981 (SRAM input       global      -14.8     -0.4        +9.9 at  none     .         110,481       route_r17.rst
      checks derated), make     route                             FF                          (56.2%)
      signoff from a clean      (x1.25)
      clone                     routing     +32.3     0           -2.9 at  .        0 after   .
                                stage                             FF                pass 5
                                (extracted)
                                final       +31.5     0           -4.3 at  .        0 after   110,600
                                (sign-off)  (sign-    (sign-off)  TT, one           ECO pass  cells
                                            off)                  endpoint          7; DRC    (56.2%)
                                                                                    and LVS
                                                                                    clean
R18   b6399e4 (ECO and final    ECO before  +32.3     0           -13.4 at .        .         .             route_r18.rst
      stages read the modes     repair                            SS
      after the extraction),    (extracted)
      make signoff on R17's     final       +31.1     0           +4.2 at  .        0 after   110,602
      build to routing          (sign-off)  (sign-    (sign-off)  FF                ECO pass  cells
                                            off)                                    7; DRC    (56.2%)
                                                                                    and LVS
                                                                                    clean
===== ========================= =========== ========= =========== ======== ======== ========= ============= =================

The function runs are recorded in ``function_b1.rst`` (bench, mutants and
Murphi models on the final RTL). The CI run on commit f765792 gave coverage of
99.74% of lines and 99.68% of branches and caught 27 of 30 mutants and 18 of
20 in control logic (``doc/verification.rst``, sections 2.5 and 2.6).

History of the closure
=======================

The following paragraphs tell how the closure came to its present state, the
latest first. Each run named has its record in this folder.

Run R18 (``runs/route_r18.rst``) is ``make signoff`` of commit b6399e4 on
a copy of R17's clone and build, so that the stages up to detailed routing,
whose inputs had not changed, were kept. The ECO and final stages now read
the constraints after the extraction, as sign-off does: the ECO's view before
its repair found the scan input hold misses (-13.4 ps at SS at ``scan_in[1]``,
-3.5 ps at FF at ``scan_in[0]``), its repair mended them with 10 buffers, and
the sign-off met setup and hold at every corner in both modes, leaving only
the one-bank merge goal open.

Run R17 (``runs/route_r17.rst``) is ``make signoff`` of commit d4ab981,
which gives the SRAM macros' input checks the 10% margin of their delays
(55 ps for the Liberty's 50). Every stage from the floorplan on ran again.
The ECO's hold repair met the new checks, and setup, routing, DRC, LVS, the
clocks and every project script pass, but sign-off found one hold miss of up
to 4.3 ps at ``scan_in[0]``, which the flow's own timing read at +5.5 ps
because the ECO and final stages choose the port reference register before
the extraction is read.

Run R16 (``runs/route_r16.rst``) is the first ``make signoff`` since run R6
in which every stage, the sign-off and the project's scripts come from one
commit (c78bc76) and one clean clone. Its stages up to routing repeat run
R14's to the last reported digit, and its ECO gives the constant output
``ack_event[79]`` a tie cell of its own beside its pin, which mends the one
slew miss of run R15. Its sign-off failed electrical only on the stale
pending row of that slew pin, and a second sign-off of the same build with the
row removed leaves only the one-bank merge goal open.

Runs R14 and R15 (``runs/route_r14.rst``) brought the first routed database
without a router violation (R14, from a clean clone of 83f5748 to the routing
stage), port buffers, early timing models, resized late clock gates and port
nets named after their ports (R15, on R14's routed database), and R15's
sign-off left one slew pin and the one-bank merge goal open.

Run G3 (``runs/route_g3.rst``) found why every run up to G2 routed so
badly: the scan chains were stitched along every row of cells, since the
flow compared a band given in microns with locations in database units.
Their links made 482 mm of wire, about a quarter of the global routes, and
drove 7,546 of the 8,567 hold buffers of run G2. Since commit 51df3da the
chains are stitched along 5.4 um bands at placement and again along the clock
tree once it is built, and the global routing stage repairs slew and setup on
the global routes. The global routes shrank from 1.81 m to 1.10 m with no
overflow after one pass (155 tracks after 20 passes in run G2), setup on them
is met at SS (+0.8 ps against -264.9 ps), and the block holds 110,418 cells
after global routing against 120,862. The floorplan findings of the earlier
runs (the macro wall, the band, the overflow table's views) were judged on
routes that carried these links.


Before run G3: the last ``make signoff`` from a clean checkout had been that
of run R6 (commit fc7cc03, ``runs/route_r6.rst``), whose detailed
route ended its single pass with 535,234 violations over 172,617 tracks of
global overflow, a design more than twice the planned size. Its verdict was
``SIGNOFF FAIL``, with routing, DRC, LVS (shorts), setup and hold, slew,
capacitance and the clocks missed. The sign-off runs of run R11 on the band
plan each ran from its own build clone and without the routing check
(``runs/route_r11.rst``, sections 6 and 7).

Since then the macros stand in two columns on the edges of the core instead of
a wall in the middle of each row, M6 and M7 carry power straps only over the
macros, the sprayer shares one feedback adjuster among its 64 paths, and the
overflow table clears its maps itself (run F2, ``runs/floorplan_f2.rst``).
Global placement holds a band down the middle of the field at half density,
which stretches the overflow table and the pipelines' lookups north to south
(run F3). The clock tree and global routing stages repair func and shift at
SS and FF together. Run R8 built this design from a clean clone through global
routing: 1,324 tracks of overflow after the tree, against 17,381 in run R7 and
172,617 in run R6, and after the repair on global routes setup misses by 41.1
ps and hold by 1.6 ps. Its detailed route left 106,006 violations after the
first pass, a fifth of run R6's (``runs/route_r8.rst``). Global routing now
leaves each layer its own share of tracks, M2 and M3 the most for pin access,
and makes 20 passes over its overflow: on run R8's repaired cells it leaves
no overflow (run G1, ``runs/route_g1.rst``, commit 419fc34). Run R9 routed that
in detail: 73,936 violations after the first pass and 2,674 after the fifth,
3 hours 23 minutes in, in three clusters beside the centre band; it was
stopped in the sixth pass for time, and no routed database of the band plan
exists yet (``runs/route_r9.rst``). The legalizer now keeps one free site on
each side of a cell for pin access where the cells stand densest (run F4,
``runs/floorplan_f4.rst``). Run R10, ``make signoff`` of commit 895a3b5 from a
clean clone, built that placement and its clock tree (109,827 cells, setup
-0.7 ps and hold met in both modes on placement parasitics,
``runs/route_r10.rst``). Run R11 routed that tree in the same clone
(``runs/route_r11.rst``): with the double-spacing rule taken off the clock
nets below the sprayer's clock gates, global routing left no overflow, and a
21-pass detailed route ended with 107 violations in one spot at the band's
east edge (4 hours 3 minutes on 12 threads). That route went through the
final stage, the GDS and the sign-off without an ECO: DRC found no judged
marker on its 94 windows, LVS 11 shorts (run R6: 45,529 markers and 2,159
shorts), and setup missed by 292.9 ps at SS. A detailed route that keeps a
routed database's wires does not fit the 47 GB machine, so the ECO stage now
routes the whole block again from the global routes after its repair, and
the routing stage, which only gives the ECO its parasitics, stops after pass
5 (commit b53d5ec). Run R11's ECO, routed that way with the route capped at
pass 5 for time, reads setup -212.5 ps at SS (total -42.7 ns, from -166.2)
and meets hold in both modes at both corners, with 2,284 router violations
left. The worst paths run between update pipeline 2 and the overflow table
across the band (design review N1). With wire estimates scaled to match
extraction (run E1), global routing of a tree with smaller leaf clusters (runs
C4 and R12) reads -297.0 ps after its repair: the repair at global routing
does not shorten those paths.

Commit cb3d7ca therefore gives each update pipeline a view of the overflow
table that holds the entries it owns (specification section 5.3): an entry's
transfer carries its bank, so only one pipeline ever reads or writes it, and
the views share only the allocation. ``make table_proof`` proves the views
equal to one shared table by induction, and the bench, coverage and mutants
give the same results as before (``doc/verification.rst``, section 2.8).
Run G2 (``runs/route_g2.rst``) placed it with the placement wire estimate
scaled to match extraction (run E2, ``runs/estimate_e2.rst``): each view
stands beside its pipeline, the centre band is no longer needed and was
removed (6,359 fewer cells), and on the global routing stage's routes before
repair setup reads -196.1 ps at SS against run R12's -384.2 ps on the same
estimate, and -264.9 ps after the stage's repair and incremental route
(R12: -297.0 ps; total -101.5 ns against -146.2 ns, hold at FF -17.1 ps
against -56.7 ps). The repair at global routing still judges the nets it
touches on placement estimates and leaves long unbuffered nets slewing at 300
to 500 ps; the worst path now runs from the dispatch to pipeline 2's read
stage, and the sprayer holds 817 of the 1,484 failing endpoints. The overflow
that global routing leaves after 20 passes (155 tracks) lies in the sprayer
on the columns of the M5 straps, and the stage now routes clock nets by the
default rule, since the router's own recovery took the rule off them one at a
time with 20 passes each and ran past the stage's time-out. Detailed routing
of this design was not started. The block has not been signed off.
