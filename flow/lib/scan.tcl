# ============================================================================
# scan.tcl : scan flop swap and chain stitching by odb
# ============================================================================

# ---------------------------------------------------------------- swap
# dbInst swapMaster needs identical pin lists, and SDFH has SE and SI on top
# of the DFFHQN pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {flop_map scan_enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $scan_enable_port] getNet]
  if {$enable eq "NULL"} {
    error "scan enable port $scan_enable_port has no net"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![dict exists $flop_map $old_master]} {
      continue
    }
    set new_master [$db findMaster [dict get $flop_map $old_master]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# ---------------------------------------------------------------- clock domains
proc clock_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set next {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {} || $next eq "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# ---------------------------------------------------------------- stitching
# Flops are ordered along horizontal bands of alternating direction, so every
# link of a chain stays short, then cut into chains of equal length.
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

# A synchronizer's first stage takes its D from a flop of the other clock,
# directly or through a few buffers and inverters.
proc crossing_inputs {inst domain} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL"} {
          if {[clock_root [$clock getNet]] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc connect_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set sinks 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc stitch_scan_chains {chain_count pclk_chain scan_in scan_out band} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::scan_flop_map]} {
      continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq {}} {
      error "no clock port found for [$inst getName]"
    }
    dict lappend domains $root $inst
  }
  foreach root [dict keys $domains] {
    if {$root ni {clk pclk}} {
      error "scan flops on unexpected clock $root"
    }
  }

  set chains {}
  set core_flops [serpentine [dict get $domains clk] $band]
  set total [llength $core_flops]
  set core_chains [expr {$chain_count - 1}]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
  }
  lappend chains [serpentine [dict get $domains pclk] $band]

  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops  [lindex $chains $chain]
    set domain [expr {$chain == $pclk_chain ? "pclk" : "clk"}]

    # A chain must not end on the first stage of a synchronizer, so such a
    # flop is moved towards the middle of its chain.
    set index [expr {[llength $flops] - 1}]
    while {[crossing_inputs [lindex $flops $index] $domain]} {
      incr index -1
      if {$index < 0} {
        error "chain $chain has no flop that may end it"
      }
    }
    if {$index != [llength $flops] - 1} {
      set tail [lindex $flops $index]
      set flops [concat [lreplace $flops $index $index] [list $tail]]
    }

    set bterm [$block findBTerm "$scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
      $bterm connect $net
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    connect_port $block "$scan_out\[$chain\]" $net
    lappend lengths [llength $flops]
    dict set ::scan_chain_order $chain [lmap flop $flops {$flop getName}]
  }
  return $lengths
}

proc write_scan_chains {path} {
  set channel [open $path w]
  dict for {chain names} $::scan_chain_order {
    foreach name $names {
      puts $channel "$chain $name"
    }
  }
  close $channel
}
