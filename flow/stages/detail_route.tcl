# ============================================================================
# detail_route.tcl : detailed routing on M2 to M7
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
read_db [file join $build_dir 5_1_grt.odb]
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitics

# ---------------------------------------------------------------- route
log_step "detailed route"
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
# Passes are capped at 21 (iterations 0 to 20), so that a route that does not
# converge still ends with its database and violation report. Given run
# R11's routed database, the router ran track assignment and a first pass as
# if from the guides alone (stopped at 20% of the pass, at 40 GB), so the
# stage does not hand its open violations to a later route. On 12 threads run
# R11 took 88 minutes to the end of pass 5 (76,145 violations after pass 0,
# 1,737 after pass 5, which took 3 minutes); run R9, without the padding and
# with the clock rule below the gates, had taken 3 hours 16.
detailed_route \
  -droute_end_iter         20 \
  -output_drc              [stage_report 5_2_route_drc.rpt] \
  -drc_report_iter_step    5 \
  -verbose                 1

# ASAP7's technology LEF has no antenna rules, so the check finds nothing to
# repair and stands only as a record.
check_antennas -report_file [stage_report 5_2_route_antennas.rpt]

# ---------------------------------------------------------------- reports
log_step "reports"
write_db [file join $build_dir 5_2_route.odb]
