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
# their setup up to 16.5 ps better than flat timing). A constant output takes
# a tie cell of its own next to its pin, ahead of its buffer, and the cell
# that carried the constant there is removed when nothing else reads it:
# synthesis maps each constant to one tie cell for the whole block, and run
# R15's port buffer of ack_event[79] (constant 0) at the north edge was fed
# from that tie cell's buffer 251.7 um away at the south edge, at a slew of
# 432.5 ps at SS against 320 ps. A tie cell within far_output_um of the pin is
# kept. Clock ports are left to the tree. Returns the
# list of ports buffered.
proc is_buffer_master {name} {
  expr {[string match BUFx* $name] || [string match HB*x* $name]}
}

# The tie cell whose constant an instance drives: the instance itself if it is
# a tie cell, the tie cell on its input if it is a buffer, else "".
proc constant_source {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return $inst
  }
  if {![is_buffer_master $master]} {
    return ""
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return ""
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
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
      set tie [constant_source $driver]
      if {$tie ne ""} {
        lassign [$tie getLocation] tie_x tie_y
        if {[ord::dbu_to_microns [expr {abs($tie_x - $x) + abs($tie_y - $y)}]] <= $far_output_um} {
          set tie ""
        }
      }
      if {$tie eq "" && [is_buffer_master [lindex $drivers 0]] && $distance <= $far_output_um} {
        continue
      }
      # The driver's other loads stay on its net, and only the port moves to
      # the buffer's output, so that no functional path gains the buffer.
      set name   [regsub -all {[^A-Za-z0-9_]} $port _]
      set master [[ord::get_db] findMaster $buffer_master]
      set buffer [odb::dbInst_create $block $master port_buffer_$name]
      set output [odb::dbNet_create $block port_net_$name]
      if {$tie eq ""} {
        [$buffer findITerm A] connect $net
      } else {
        set local_tie [odb::dbInst_create $block [$tie getMaster] port_tie_$name]
        set constant  [odb::dbNet_create $block port_const_$name]
        foreach iterm [$local_tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $constant
          }
        }
        [$buffer findITerm A] connect $constant
        $local_tie setLocation $x $y
        $local_tie setPlacementStatus PLACED
      }
      [$buffer findITerm Y] connect $output
      $bterm connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      lappend buffered $port
    }
  }
  return $buffered
}
