# ============================================================================
# route_estimate.tcl : global routing of the placed block, for judging plans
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
read_libraries $timing_corner
read_db [file join $build_dir 3_place.odb]
read_constraints $sdc_files
set_parasitics

# ---------------------------------------------------------------- route
# Same layers and adjustments as the global routing stage, but two passes
# over the overflow, on the placed block without the tree, so that a plan is
# judged in minutes.
log_step "global route"
set_route_adjustments
global_route \
  -congestion_iterations       2 \
  -congestion_report_file      [stage_report 3_place_route_congestion.rpt] \
  -allow_congestion \
  -verbose

# ---------------------------------------------------------------- timing
log_step "timing"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
