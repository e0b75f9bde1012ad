..
   ==========================================================================
   route_r12.rst : global routing with the correlated wire estimate
   ==========================================================================

==========================================================
Run R12: global routing of run C4's tree, estimates x 1.25
==========================================================

Run R12 ran the global routing stage of commit 288d218, whose wire estimate
at the slow corner is 1.25 times the platform's (run E1), on the clock tree of
run C4 (``cts_c4.rst``) in a clean clone, on 4 threads (4,380 s). The first
route left no overflow (2,258,931 um; M2 69.0%, M3 67.6%, M4 72.6%, M5
53.8%, M6 60.3%, M7 28.2%). The following lines are the stage's scenes
before the repair and after it (after the touched nets were routed again).

.. code-block:: text

   before repair
   func_slow     setup   -384.2 ps, total  -406453.6 ps  hold      7.2 ps, total        0.0 ps
   func_fast     setup    129.0 ps, total        0.0 ps  hold    -18.5 ps, total     -703.2 ps
   max slew 11624 pins, max capacitance 73 pins
   after repair
   func_slow     setup   -297.0 ps, total  -146192.4 ps  hold    -47.3 ps, total     -207.0 ps
   func_fast     setup    149.1 ps, total        0.0 ps  hold    -56.7 ps, total     -561.9 ps
   max slew 5090 pins, max capacitance 14 pins

The shift mode reads as func in hold and meets setup. The repair added 1,543
buffers for slew (2,426 nets, against 627 in run R11), 928 setup cells (2,088
resized, 1,641 of them to a faster Vt) and 1,061 hold buffers, 113,412 cells
in all at 57.0%. The setup repair ended at -37.7 ps on its own figures, which
estimate the nets it touches from placement; once those nets were routed
again, the stage read -297.0 ps. The incremental route ended with congestion
(``GRT-0115``; the stage does not print the amount).

On the same scale, run R11's repaired cells read -274.0 ps (run E1), so the
repair at global routing gains nothing once it sees the slack that
extraction will show: the nets it touches are judged on placement estimates,
and the long nets across the band stay long. FF hold now misses by 56.7 ps
on the sprayer's path-table flops, whose capture leaf
(``clkbuf_1_0__f_sprayer.path[20].table_clk``) adds 80.8 ps of wire at FF;
the leaves of the sprayer's gated trees keep their span in run C4. SS hold
misses by 47.3 ps, which run R11 did not show at SS (+17.5 ps). The scale
itself does not cause it: applied at SS alone to run R11's repaired
database, as the stage applies it, it leaves SS hold at +17.7 ps (and FF hold
at -59.4 ps). The miss comes from run C4's tree or R12's repair, and its path
has not been read.

Run R12 was not routed in detail. It shows that the plan's long paths, not
the repair, set the slack (design review N1), and that the repair at global
routing needs the nets it touches estimated from their routes before it can
be trusted.
