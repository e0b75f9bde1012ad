..
   ==========================================================================
   place_p4.rst : SLVT on failing paths and a buffered scan enable
   ==========================================================================

==================================================
Run P4: threshold swap and scan enable repair
==================================================

Run P1 used SLVT for 1.7% of its cells, against an allowance of 35%, because
the repair prefers sizing and swaps few cells. Its electrical report also held
11,500 slew violations on the SE pins, since the repair passes over
``scan_en``, which the functional SDC holds at 0. Two changes were made to the
placement stage:

- ``scan_en`` is released from its case analysis for the electrical repair and
  held again before the timing repair.
- After the timing repair, the cells on the worst path to each failing endpoint
  move from LVT to the SLVT cell of the same footprint, in up to six passes,
  while SLVT stays under 30% of all cells (``swap_failing_to_slvt`` in
  ``flow/lib/util.tcl``).

The run started from the floorplan database of run P1, on 4 threads. The setup
repair ended exactly as in P1 (``final | 12 | 2327 | ... | -273.661``). The
tool's lines of the new steps and the reports are:

.. code-block:: text

   [INFO RSZ-0038] Inserted 6627 buffers in 2253 nets.
   threshold swap pass 0: 14168 cells, SLVT 16139 of 120776, worst slack -233.9
   threshold swap pass 1: 1711 cells, SLVT 17850 of 120776, worst slack -215.1
   threshold swap pass 2: 536 cells, SLVT 18386 of 120776, worst slack -184.6
   threshold swap pass 3: 509 cells, SLVT 18895 of 120776, worst slack -171.1
   threshold swap pass 4: 336 cells, SLVT 19231 of 120776, worst slack -168.0
   threshold swap pass 5: 308 cells, SLVT 19539 of 120776, worst slack -167.3
   wns max -168.7
   tns max -206089.7
   cells SL                        19539     16.2 %

The figures before and after are given in the following table.

============================== ========= =========
Figure                         P1        P4
============================== ========= =========
WNS (ps)                       -274.5    -168.7
TNS (ns)                       -522.9    -206.1
Failing endpoints              3,556     2,280
SLVT share of cells            1.7%      16.2%
Slew violations                11,500    11
Hold slack (ps)                +1.3      +1.4
============================== ========= =========

The worst groups are now the overflow table update (-168.7 ps), the W stage
result (-147.2), the sprayer grant (-144.7), the merge queue (-139.9) and the
feedback weight update (-132.3). The U loop is at -81.4 ps. The 11 slew
violations left are 3 to 5 ps over the 320 ps limit, on nets that the repair
will see again after the clock tree. The remaining gap is left to the RTL.
