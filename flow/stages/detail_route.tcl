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
# This route gives the ECO its parasitics, and the ECO routes the block again
# from the guides, so six passes (iterations 0 to 5) are enough. Run R11's
# route stood at 1,737 violations after pass 5 (88 minutes on 12 threads) and
# at 107 after pass 20 (4 hours 3 minutes), and setup read -291.2 and -292.9
# ps on the extracted parasitics of the two.
detailed_route \
  -droute_end_iter         5 \
  -output_drc              [stage_report 5_2_route_drc.rpt] \
  -drc_report_iter_step    5 \
  -verbose                 1

# ASAP7's technology LEF has no antenna rules, so the check finds nothing to
# repair and stands only as a record.
check_antennas -report_file [stage_report 5_2_route_antennas.rpt]

# ---------------------------------------------------------------- reports
log_step "reports"
write_db [file join $build_dir 5_2_route.odb]
