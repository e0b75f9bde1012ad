# ============================================================================
# cts.tcl : clock tree and post-tree timing repair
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
read_db [file join $build_dir 3_place.odb]
read_constraints $sdc_files
set_parasitics
set_cell_limits

# ---------------------------------------------------------------- tree
log_step "clock tree"
source [file join $design_root flow mrt clock.tcl]

# Port budgets follow the built tree, so the constraints are read again
# before any timing repair.
set ::clock_tree_built 1
read_constraints $sdc_files
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period
write_timing_reports 4_cts_before_repair

# ---------------------------------------------------------------- repair
log_step "setup repair"
repair_timing -setup -skip_last_gasp

# Shift paths need hold repair as well, so scan_en is released while hold is
# repaired at both corners.
log_step "hold repair"
set hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- legalize
log_step "legalize"
detailed_placement
check_placement -verbose -report_file_name [stage_report 4_cts_check_placement.rpt]
global_connect
check_supplies

# ---------------------------------------------------------------- reports
log_step "reports"
estimate_parasitics -placement
report_clock_skew -digits 1
write_timing_reports 4_cts
design_area_report 4_cts
write_db [file join $build_dir 4_cts.odb]
