# ============================================================================
# clock.tcl : clock tree settings of mrt
# ============================================================================

# Sourced by the clock tree stage on the placed database, with both corners
# loaded. The stage is not part of flow.mk yet.

# ---------------------------------------------------------------- wire model
# The platform models clock wires at 51 ohm/um, while M5 has 19, so the tree
# is estimated on M5 where it is routed.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the 24 SRAM clock pins on a macro tree of their
# own, clocked far ahead of the pipeline flops. They are taken off the net
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------- tree
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size   20 \
  -balance_levels
repair_clock_nets

# Each SRAM clock pin joins the leaf net that drives the most flops next to
# it, so the macro is clocked with its own pipeline.
foreach {iterm root_net} $sram_clock_pins {
  set box [[$iterm getInst] getBBox]
  set best {}
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$clock getNet]
    }
  }
  $iterm connect $best
}

# ---------------------------------------------------------------- constraints
# Port budgets follow the built tree, so the SDC is read again with
# clock_tree_built set before any timing repair.
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
