# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count
file mkdir $report_dir

# ---------------------------------------------------------------- design
log_step "design"
suppress_message STA 1212
read_technology
read_libraries $corner_names
read_db [file join $build_dir 4_cts.odb]
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitics
set_cell_limits

# ---------------------------------------------------------------- layers
# Clock nets stay on M4 and above, where the tree was estimated.
set route_adjustment 0.25
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_adjustment

# ---------------------------------------------------------------- route
# Congestion is allowed through after two extra passes, so that the routed
# database shows every class of violation. Each further pass took four
# minutes and more without clearing it (run R2). The timing repair after the
# tree stands, and the ECO stage repairs on the routed wires.
log_step "global route"
global_route \
  -congestion_iterations       2 \
  -congestion_report_file      [stage_report 5_1_grt_congestion.rpt] \
  -congestion_report_iter_step 1 \
  -allow_congestion \
  -verbose
estimate_parasitics -global_routing

# ---------------------------------------------------------------- reports
log_step "reports"
check_placement -verbose -report_file_name [stage_report 5_1_grt_check_placement.rpt]
global_connect
check_supplies
estimate_parasitics -global_routing
report_clock_skew -digits 1
write_timing_reports 5_1_grt
design_area_report 5_1_grt
write_guides [file join $build_dir route.guide]
write_db [file join $build_dir 5_1_grt.odb]
