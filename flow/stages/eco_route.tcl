# ============================================================================
# eco_route.tcl : detailed route of the repaired block
# ============================================================================

source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count
file mkdir $report_dir

# ---------------------------------------------------------------- design
# The technology alone is read, since the router needs no timing data.
log_step "design"
read_technology
read_db [file join $build_dir 5_3_eco_repair.odb]
set block [ord::get_db_block]

set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    error "net [$net getName] still has wires"
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "[llength $unguided] nets have no global route, such as [lrange $unguided 0 4]"
}

# ---------------------------------------------------------------- route
# The passes are those of the routing stage.
log_step "detailed route"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route \
  -droute_end_iter         20 \
  -output_drc              [stage_report 5_3_eco_drc.rpt] \
  -drc_report_iter_step    5 \
  -verbose                 1
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
global_connect
check_supplies

# ---------------------------------------------------------------- write
log_step "write"
write_db [file join $build_dir 5_3_eco.odb]
