# ============================================================================
# clock.tcl : clock tree of mrt
# ============================================================================

# ---------------------------------------------------------------- wire model
# The platform models clock wires at 51 ohm/um, while M5 has 19, so the tree
# is estimated on M5 where it is routed.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder would put the 24 SRAM clock pins on a macro tree of their
# own, clocked far ahead of the pipeline flops. They are taken off the net
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set root_net [$block findNet clk]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $root_net} {
      error "[$inst getName]/clk is not on the clk net"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# Only flops on the ungated clk net can take an SRAM clock pin, since a gated
# leaf would stop the macro with its pipeline's enable.
set free_flops {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"
      && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend free_flops $inst
  }
}
puts "clk drives [llength $free_flops] ungated flops"

# ---------------------------------------------------------------- tree
clock_tree_synthesis \
  -root_buf               BUFx12_ASAP7_75t_L \
  -buf_list               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size   20 \
  -balance_levels
repair_clock_nets

# Each SRAM clock pin gets a leaf buffer of its own, driven by the net above
# the leaf of the nearest ungated flop. Hung on that leaf directly, the long
# wire to the pin edge cost about 140 ps at SS.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_index 0
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  set best {}
  set best_distance 1e12
  foreach inst $free_flops {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm CLK] getNet]
    }
  }
  if {$best eq {}} {
    error "no leaf net for [[$iterm getInst] getName]"
  }
  set leaf_driver [$best getFirstOutput]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
    error "leaf net [$best getName] is not driven by a clock buffer"
  }
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$sram_index]
  set net    [odb::dbNet_create $block clk_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Just outside the pin edge; legalization moves it onto the nearest free site.
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 0.5]}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - [ord::microns_to_dbu 2.5]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on clkbuf_sram_%d, beside the leaf of %s" \
    [[$iterm getInst] getName] $sram_index [$best getName]]
  incr sram_index
}
