..
   ==========================================================================
   route_r10.rst : make signoff of commit 895a3b5, first stages
   ==========================================================================

================================================
Run R10: the padded band plan from a clean clone
================================================

Run R10 is ``make signoff MRT_THREADS=8 THREADS=8`` in a clean clone of commit
895a3b5 (layer adjustments of run G1, legalizer padding of run F4, shift SDC
of commit 2c24a34), started beside the CI run of the same commit. It checks
that the committed flow builds what runs G1 and F4 measured in scratch
copies. This record was written while its global routing stage ran; the
later stages are not in it.

============= ======= ==============================================================
Stage         Time    Result
============= ======= ==============================================================
Synthesis     122 s   86,603 cells, as run R8
Floorplan     78 s    90,644 cells with taps, as run R8
Placement     544 s   105,785 cells, 54.2%; the same placement as plan Q15 of run F4
                      (total displacement of the legalizer 30,731.6 um in both)
Clock tree    909 s   109,827 cells, 55.2%; 104 setup and 2,934 hold cells; on
                      placement parasitics setup -0.7 ps (SS), hold +10.2 ps (SS)
                      and +9.5 ps (FF) in both modes, 6 slew pins
============= ======= ==============================================================

The clock tree stage now legalizes with the padding; against run R8 (109,845
cells, 109 setup and 2,965 hold cells, setup -0.0 ps, hold +11.8 and +9.9 ps)
it adds 18 fewer cells and ends within 1 ps of the same slack. Its scenes read
as in the following lines.

.. code-block:: text

   func_slow     setup     -0.7 ps, total       -0.7 ps  hold     10.2 ps, total        0.0 ps
   func_fast     setup    187.3 ps, total        0.0 ps  hold      9.5 ps, total        0.0 ps
   shift_slow    setup    646.4 ps, total        0.0 ps  hold     10.2 ps, total        0.0 ps
   shift_fast    setup    801.5 ps, total        0.0 ps  hold      9.5 ps, total        0.0 ps
   max slew 6 pins, max capacitance 0 pins
