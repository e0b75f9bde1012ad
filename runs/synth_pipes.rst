..
   ==========================================================================
   synth_pipes.rst : synthesis at four, six and eight update pipelines
   ==========================================================================

==========================================
Run S1: synthesis against the size target
==========================================

The requirements ask for about 50,000 placed instances and let the number of
update pipelines fall from the planned eight to as few as four after trial
synthesis. The RTL was synthesized by ``flow/stages/synth.tcl`` at commit
ab6d7ec with ``UPDATE_PIPES`` at 4 (the default) and, from a copy of the RTL
with the default changed, at 6 and 8. The counts below are the tool's own
lines from ``reports/synth_count.txt``.

========= =========== ==================== ======================
Pipelines Cells       Flops with scan twin Cells per added pipe
========= =========== ==================== ======================
4         86,809      11,357               .
6         109,333     14,049               11,262
8         133,388     16,743               12,028
========= =========== ==================== ======================

``UPDATE_PIPES`` is set to 4, the count nearest the target. Even so the block
is 74% above it before placement adds buffers (run P1 places 114,568 cells
without taps). The size target is therefore missed and listed as open. The
excess is not in one unit. By the flops of each unit in run P1, each update
pipeline holds about 900 flops and its logic, the 64-path sprayer table with
its pick and reload about 2,600 flops, the result FIFOs and ack output about
2,000, and the registers and counters about 800. No cell was added to reach or
avoid a size.
