# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
# ============================================================================

# The ECO stage runs in two processes: this one repairs on the extracted
# parasitics, legalizes and global-routes the changed nets, and eco_route.tcl
# routes the block again in detail. The final stage extracts the result and
# reports it.

source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
source [file join $design_root flow lib ports.tcl]
set_thread_count $thread_count
file mkdir $report_dir

# ---------------------------------------------------------------- settings
set mode_sdc [dict create \
  func  $sdc_files \
  shift [list [file join $design_root constraints mrt_shift.sdc]]]
set hold_margin      10
set port_buffer_master BUFx4_ASAP7_75t_L

# Clock gates whose latest flop arrives more than this many ps after the mean
# flop arrival become ICGx2 in SLVT (late_gate_master). On run R14's routed
# database the sprayer's credit and table gates were the latest sinks of clk,
# up to 54.9 ps after the mean at SS with the tree's ICGx1, and the latest
# flop arrived at 352.0 ps against the limit of 350 ps: with the 108 gates
# beyond 20 ps in ICGx2 SLVT it read 344.7 ps (ICGx1 SLVT 347.8 ps, ICGx3
# 345.4 ps, ICGx4 346.4 ps), on the extraction of that database.
set late_gate_margin 20.0
set late_gate_master ICGx2_ASAP7_75t_SL
set congestion_args  {-congestion_iterations 2 -allow_congestion}

# The ECO mends a routed block that is near closure. Setup repair stops after
# this many moves, so that a block far from it (run R6 missed by 650 ps at
# 5,431 endpoints) still ends the stage and shows its slack.
set setup_moves      1000

# ---------------------------------------------------------------- design
log_step "design"
suppress_message STA 1212
read_technology
read_scene_libraries $corner_names
read_db [file join $build_dir 5_2_route.odb]
set ::clock_tree_built 1
# The scenes are made here and the constraints read after the extraction:
# each port whose input delay refers to a register clock pin takes that
# register (at_mean_arrival) from the timing when the SDC is read, and
# sign-off reads the SPEF first. On run R17's final database, the SDC read
# ahead of the SPEF took for scan_in[0] a register whose clock arrived at
# 178.6 ps at FF, against 169.6 ps with the SPEF read first, and its hold
# path read +5.5 ps against sign-off's -3.4 ps; R17's ECO, which read the SDC
# first, left that path unrepaired.
dict for {mode files} $mode_sdc {
  set_mode $mode
  foreach corner [dict keys $::scene_libraries] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $::scene_libraries $corner]
  }
}
set_parasitics
# Nets that the repair touches are estimated from placement.
scale_placement_wires {func_slow shift_slow}
set_cell_limits
if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "5_2_route.odb holds no detailed routes"
}

# ASAP7 has one set of extraction rules, so one SPEF serves every scene.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  foreach scene [get_scenes *] {
    read_spef -corner $scene $spef
  }
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc clock_pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Flop clock pins below a net, through the buffers of the tree.
proc gated_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend flops $iterm
    } elseif {[string match BUF* [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend flops {*}[gated_flops [$out getNet]]
      }
    }
  }
  return $flops
}

# The mean is taken over every flop, the 150 or so pclk flops included, which
# lowers it by about 3 ps. Returns the number of gates resized.
proc upsize_late_gates {margin master_name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set sum   0.0
  set count 0
  foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![$cell isSequential] || [string match ICG* [$cell getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [clock_pin_arrival $clock_pin]}]
    incr count
  }
  if {$count == 0} {
    error "no flop with a clock"
  }
  set mean [expr {$sum / $count}]
  set resized 0
  set latest_late 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getMaster] eq $master} {
      continue
    }
    set flops [gated_flops [[$inst findITerm GCLK] getNet]]
    if {$flops eq {}} {
      continue
    }
    set late [expr {max(0.0, [tcl::mathfunc::max {*}[lmap flop $flops {clock_pin_arrival $flop}]]) - $mean}]
    set latest_late [expr {max($latest_late, $late)}]
    if {$late > $margin} {
      $inst swapMaster $master
      incr resized
    }
  }
  puts [format "ECO: mean flop clock arrival %.1f ps over %d flops, latest gated flop %.1f ps after it; %d gates to %s" \
    $mean $count $latest_late $resized $master_name]
  return $resized
}

# ---------------------------------------------------------------- timing on the routed wires
log_step "extraction"
extract_routed 5_3_eco_extracted
read_modes $mode_sdc
write_scene_slacks 5_3_eco_before
write_timing_reports 5_3_eco_before

# ---------------------------------------------------------------- repair
# The repair reads the extracted parasitics, and the nets that it touches are
# estimated from placement. On a routed database repair_timing would take
# them from an incremental global route after every move instead, so the
# routed state is hidden from it while it runs. The incremental route must
# start ahead of the repair to see what it changes. Started after it, the
# route took none of the changed nets.
#
# The setup repair keeps every buffer. Its first move removes buffers, and
# removing one on a routed net makes the global router join the two nets'
# routes at the buffer's pin, where a route taken from detailed wires need
# not have a segment end: on runs R6 and R11 the repair stopped with GRT-0703
# (no segment connects to the pin position) at its first move. That error is
# raised where the router joins two routes, which is read from its source and
# not traced in these runs.
log_step "electrical repair"
set before [cell_states]
set_route_adjustments
global_route -start_incremental {*}$congestion_args
est::set_parasitics_src placement

# Ports that still meet logic get their buffer here, ahead of the repair, so
# that the repair sizes it and mends the hold and setup it moves (run R13's
# sign-off found 20 such ports).
log_step "port buffers"
set port_buffers [buffer_logic_ports $port_buffer_master]
puts "ECO: [llength $port_buffers] ports buffered: $port_buffers"

log_step "late clock gates"
upsize_late_gates $late_gate_margin $late_gate_master

repair_design

rename design_is_routed design_is_routed_saved
proc design_is_routed {args} {
  return 0
}

log_step "setup repair"
repair_timing -setup -skip_last_gasp -skip_buffer_removal -max_iterations $setup_moves

log_step "hold repair"
repair_timing -hold -hold_margin $hold_margin

rename design_is_routed {}
rename design_is_routed_saved design_is_routed

# ---------------------------------------------------------------- legalize
# Cells that the repair left alone are locked, so that only new and resized
# cells move and no routed neighbour does.
log_step "legalize"
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $before $name] eq $state} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_legalizer_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [stage_report 5_3_eco_check_placement.rpt]
set after [cell_states]

# ---------------------------------------------------------------- reroute
log_step "incremental route"
set touched [dict create]
set changed 0
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] cells added, $changed new or changed, [dict size $touched] nets to route again"
destroy_wires [dict values $touched]
global_route -end_incremental {*}$congestion_args \
  -congestion_report_file [stage_report 5_3_eco_congestion.rpt]

# Every net is routed again in detail from its global route, in a process of
# its own (eco_route.tcl). A detailed route that keeps the wires of a routed
# database grew in memory as fast as it went through its first pass: run R11's
# reached 46 GB at 20% of it on 12 threads, 24 GB at 10% on 6 threads, and
# 23 GB short of 10% with glibc held to two malloc arenas. From the guides
# alone the router needs what the routing stage needs (47 GB at its peak).
log_step "write"
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
puts "ECO: wires of $routed nets removed, their global routes kept"
write_db [file join $build_dir 5_3_eco_repair.odb]
design_area_report 5_3_eco_repair
