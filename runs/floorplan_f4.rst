..
   ==========================================================================
   floorplan_f4.rst : placement plans against the density beside the band
   ==========================================================================

=========================================================
Run F4: density beside the centre band, plans Q15 to Q19
=========================================================

Run R9's detailed route left its last violations in the columns beside the
centre band, where the placer packs the cells at its full target density
(``route_r9.rst``). Run F4 placed run R8's floorplan (``2_floorplan.odb``)
again with four plans, each a clean clone of commit 7f16cc0 with one change to
``flow/stages/place.tcl`` or ``flow/mrt/setup.tcl``, on 4 threads (Q18 on 3),
side by side, and routed each placement globally with the route estimate
stage (layer adjustments of commit 419fc34, two passes over the overflow, no
clock tree). Plan Q13n is run R8's own placement through the same route
estimate, as the baseline.

1. Plans
========

==== ======================================= ========== ========== ======== ======== ==========
Plan Change against run R8                   Beside the In the     Overflow WNS (ps) TNS (ns)
                                             band (max) band       2 passes
==== ======================================= ========== ========== ======== ======== ==========
Q13n none (run R8's placement)               64.5%      28 to 33%  1,143    -100.2   -11.1
Q15  legalizer padding of one site each side 64.5%      28 to 33%  1,266    -75.5    -7.1
Q16  target density 0.55 (0.62), band at     58.0%      34 to 40%  3,886    -95.5    -21.9
     70% (50%)
Q17  Q15 and Q16                             58.0%      34 to 40%  4,092    -100.4   -37.8
Q18  strips x 33 to 48 and 125 to 138 um at  74.8%      31 to 37%  5,107    -108.8   -42.5
     60% during global placement
==== ======================================= ========== ========== ======== ======== ==========

Density is the cell area over the rows' area in 4 um strips over y 40 to 230
um (``floorplan_f4_density.py`` in this folder); the band is x 62 to 125 um.
Placement took 530 to 562 s and the route estimate 95 to 101 s for each plan.

Plans Q13n, Q15 and Q16 were routed again with 20 passes over the overflow, as
the global routing stage now routes (a copy of the route estimate stage with
that one change, about 15 to 25 minutes each), as in the following table.

==== ======== ======== ========== ========
Plan Overflow WNS (ps) TNS (ns)   Wire
==== ======== ======== ========== ========
Q13n 0        -175.0   -28.0      2.16 m
Q15  0        -143.4   -22.2      2.16 m
Q16  15       -482.2   -158.4     2.19 m
==== ======== ======== ========== ========

2. Diagnosis
============

- The global placer reads no padding that ``set_placement_padding -global``
  sets: plans Q15 and Q17 have the global placement of plans Q13n and Q16
  (the same wire length before legalization), and the padding acts in the
  legalizer only (total displacement 30,732 um against 24,172 um). It spreads
  cells within the rows and leaves the strip densities as they were. The
  global placer's own ``-pad_left`` and ``-pad_right`` were not tried.
- The band's blockage is counted as taken area, so the placer's minimum
  feasible density is the cell area over the free area: 0.62 with the band at
  50% (the target of run R8 is at that minimum), 0.54 with the band at 70%.
  Plan Q16 lowers the columns beside the band from 61 to 65% to 54 to 58% and
  raises the band from 28 to 33% to 34 to 40%, for three times the overflow
  with two passes; it comes back over the band, where the overflow table's
  crossbar runs.
- Plan Q18's strips took so much free area that the placer raised its target
  to the minimum feasible density of 0.71 and packed the cells between the
  strips and the band at 67 to 75%: the opposite of its aim. It is not a plan.

3. Decision
===========

Plan Q15's padding is taken in the commit that adds this record:
``flow/mrt/setup.tcl`` sets one site, and the placement, clock tree, global routing and ECO stages set
it before each legalization, so that cells added later keep it too. At global
routing it costs nothing against run R8's placement and reads 31.6 ps better
after 20 passes; what it does to detailed routing, which the global route
cannot show, is for the next routed run to measure. Plan Q16's lower density
beside the band is not taken: the overflow it moves over the band does not
clear in 20 passes and its detours cost 307 ps of setup against Q13n.

4. Plan Q19: the global placer's padding
========================================

Plan Q19 is plan Q15 (a clone of commit 7f16cc0 with the legalizer padding)
with ``-pad_left 1 -pad_right 1`` on both ``global_placement`` calls of
``flow/stages/place.tcl``, placed from the same floorplan on 4 threads (479
s) and routed by the same route estimate (92 s, two passes).

==== ======================================= ========== ========== ======== ======== ==========
Plan Change against run R8                   Beside the In the     Overflow WNS (ps) TNS (ns)
                                             band (max) band       2 passes
==== ======================================= ========== ========== ======== ======== ==========
Q15  legalizer padding of one site each side 64.5%      28 to 33%  1,266    -75.5    -7.1
Q19  Q15 and the global placer's padding of  66.2%      28 to 33%  1,732    -88.6    -31.4
     one site each side
==== ======================================= ========== ========== ======== ======== ==========

The global placer counts the padding as cell area: its utilization rose to
73.3% of the free area (``GPL-0019``), it set the target of 0.62 aside as too
low (``GPL-0302``) and placed at 0.74, so that the padded cells stand as
densely as the unpadded ones did. The west columns came out at 52.0 to 66.2%
(Q15: 54.8 to 64.5%), the east ones at 53.0 to 56.9% (50.4 to 63.0%), and
overflow and slack are worse. Plan Q19 is not taken: as with plan Q18, a
rule that takes area from the placer raises its minimum feasible density
instead of lowering the density beside the band.
