..
   ==========================================================================
   flow_checks.rst : flow stop conditions shown to fail on bad inputs
   ==========================================================================

=====================================
Flow stop conditions on bad inputs
=====================================

The flow stops on a constraint that matches nothing, an unconstrained
endpoint, an illegal macro and an unconnected supply (``flow/lib/util.tcl``,
procedures ``read_constraints``, ``check_constraints``, ``check_macros`` and
``check_supplies``). Each was run once on a bad input, in an OpenROAD session
that read the databases of run P1 (commit ab6d7ec) and called the procedure as
the stages do. The bad inputs were made for the occasion and are not kept.

The cases are listed below with the tool's lines. Each run exited with
status 1.

- A functional SDC with the ack output delays on ``ack_evnt*``:
  ``[WARNING STA-0366] port 'ack_evnt*' not found.``, then
  ``unmatched.sdc: 2 constraint warnings``.
- A functional SDC without the ack output delays, on the placed database:
  ``Warning: There are 112 output ports missing set_output_delay.``, then
  ``check_setup failed``.
- The context macro of bank 0 turned to R180 on the floorplan:
  ``tracker.memory\[0\].context_ram.rows has orientation R180`` and
  ``... overlaps tracker.memory\[4\].context_ram.rows``.
- The VDD pin of one flop disconnected on the floorplan:
  ``unconnected supply: ack_merge.ack_stage.out_data\[0\]_reg/VDD``.

On the floorplan database the unconstrained-endpoint case also listed the SI
pins of the flops, which are stitched only at placement. The flow checks the
floorplan's constraints before the scan flops are swapped in and checks them
again after stitching, so neither stage meets open SI pins.
