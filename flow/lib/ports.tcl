# ============================================================================
# ports.tcl : buffers between the ports and the block's logic
# ============================================================================

# ---------------------------------------------------------------- port buffers
# Each port meets a buffer and nothing else inside the block, so that the
# NIC's wire into a port sees one known input pin and a port is driven by a
# known output. An input port whose net reaches any other cell gets a buffer
# next to its pin for those loads (loads that are buffers already stay on the
# port); an output port driven by any other cell gets a buffer between that
# driver and the port. An output whose driver stands more than
# far_output_um (Manhattan) from its pin gets a buffer at the pin as well, so
# that the wire to the pin lies inside the block's arcs: the timing model takes
# the NIC's load at the driver and does not see that wire's resistance (run
# R13's scan_out[3] to [6] were driven from 131 um away, and the model read
# their setup up to 16.5 ps better than flat timing). Clock ports are left to
# the tree. Returns the list of ports buffered.
proc is_buffer_master {name} {
  expr {[string match BUFx* $name] || [string match HB*x* $name]}
}

proc buffer_logic_ports {buffer_master {far_output_um 20.0}} {
  set block    [ord::get_db_block]
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set port [$bterm getName]
    if {[llength [get_clocks -quiet $port]] > 0 || [$net getName] in {clk pclk}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "buffer_logic_ports: port $port has no placed pin"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set io [$bterm getIoType]
    if {$io eq "INPUT"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {$loads eq {}} {
        continue
      }
      insert_buffer -buffer_cell $buffer_master -net [$net getName] \
        -load_pins [get_pins $loads] -location $location \
        -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9_]} $port _]
      lappend buffered $port
    } elseif {$io eq "OUTPUT"} {
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [[[$iterm getInst] getMaster] getName]
          set driver [$iterm getInst]
        }
      }
      if {[llength $drivers] != 1} {
        error "buffer_logic_ports: output port $port has [llength $drivers] drivers"
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {[is_buffer_master [lindex $drivers 0]] && $distance <= $far_output_um} {
        continue
      }
      # The driver's other loads stay on its net, and only the port moves to
      # the buffer's output, so that no functional path gains the buffer.
      set name   [regsub -all {[^A-Za-z0-9_]} $port _]
      set master [[ord::get_db] findMaster $buffer_master]
      set buffer [odb::dbInst_create $block $master port_buffer_$name]
      set output [odb::dbNet_create $block port_net_$name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $bterm connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend buffered $port
    }
  }
  return $buffered
}
