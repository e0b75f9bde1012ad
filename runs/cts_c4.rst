..
   ==========================================================================
   cts_c4.rst : smaller leaf clusters of the register tree
   ==========================================================================

==============================================
Run C4: leaf clusters of 30 flops within 40 um
==============================================

Run R11's sign-off read 287.0 ps of clock slew at TT at the overflow table's
flops (limit 60 ps, 431 of 12,508 clock pins over) and its FF hold misses on
the same flops' scan inputs (``route_r11.rst``, section 6). The tree builder
had put up to 50 flops within a 60 um diameter under each BUFx12 leaf, and
along the band, where the overflow table is stretched north to south, the
leaf nets spanned up to 98.6 um of half-perimeter.

Run C4 built the clock tree of run R10's placement (``3_place.odb``) again
with the clock tree stage of commit b53d5ec and leaf clusters of at most 30
flops within 40 um, on 3 threads (1,158 s). The figures are those of the
stage on placement parasitics, against run R10's stage on the same placement.
The leaf spans were read from the database (half-perimeter of each leaf net
of ``clk_regs`` that drives flops).

=============================== ============ ============
Figure                          R10 (50, 60) C4 (30, 40)
=============================== ============ ============
Leaf nets of clk_regs           204          343
Widest leaf net                 98.6 um      68.9 um
Buffers in the clk_regs tree    235          390
Buffers from clock to flop      6            6
Latest clock arrival            319.4 ps     307.9 ps
Setup skew (report_clock_skew)  152.3 ps     148.7 ps
Hold buffers                    2,934        2,836
Setup at SS                     -0.7 ps      -1.7 ps
Cells after the stage           109,827      109,880
=============================== ============ ============

The tree keeps its depth, the widest leaf is 30% shorter, and the hold
repair needs 98 fewer buffers. Across all clock nets that drive flops, the
leaves over 60 um fell from 78 to 71; the widest are now the sprayer's gated
path-table trees (up to 81.2 um for 12 flops), which the setting does not
shorten. The setting is taken into ``flow/mrt/clock.tcl`` in the commit that
adds this record. What it does to the routed clock slew is for the next
routed run to show.
