# ============================================================================
# pins.tcl : pin sides of mrt
# ============================================================================

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# ---------------------------------------------------------------- clock entry
# The core clock comes from the NIC's spine at the southwest corner, so its pin
# is fixed at the west end of the south edge before the others are placed.
place_pin -pin_name clk -layer $pin_layer_y -location [list [expr {$core_margin + 0.6}] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# ---------------------------------------------------------------- edges
set west_ports  [port_names {rx_* fb_*}]
set north_ports [port_names {ack_*}]
set east_ports  [port_names {tx_*}]
set south_west  [port_names {rst_n}]
set south_ports [port_names {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr scan_*}]

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $north_ports -region top:*
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $south_west  -region bottom:0-20
set_io_pin_constraint -pin_names $south_ports -region bottom:*

set planned [concat clk $west_ports $north_ports $east_ports $south_west $south_ports]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $planned} {
    error "port [$bterm getName] has no edge in the pin plan"
  }
}

place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y -min_distance 2 -min_distance_in_tracks
