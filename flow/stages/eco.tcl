# ============================================================================
# eco.tcl : timing and electrical repair on the routed database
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
read_db [file join $build_dir 5_2_route.odb]
set ::clock_tree_built 1
read_constraints $sdc_files
set_parasitics
set_cell_limits

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  set spef [file join $::build_dir 5_3_eco_extracted.spef]
  write_spef $spef
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
  }
}

# Each cell's master and place, to find what the repair touched.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# ---------------------------------------------------------------- timing on the routed wires
log_step "extraction"
extract_routed
write_timing_reports 5_3_eco_before
# STA gives slack in seconds; format_time prints it in the SDC's unit (ps).
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts "routed setup slack [sta::format_time $setup_slack 1], hold slack [sta::format_time $hold_slack 1]"

# ---------------------------------------------------------------- router violations
# The ECO reroutes what it touches and needs a clean route to start from. With
# router violations left, the routed database passes through unchanged.
set channel [open [stage_report 5_2_route_drc.rpt]]
set router_violations [regexp -all -line {^violation type} [read $channel]]
close $channel
if {$router_violations > 0} {
  puts "ECO skipped: router violations left ($router_violations listed in 5_2_route_drc.rpt, which the router caps at 10,000 a type)"
  write_db [file join $build_dir 5_3_eco.odb]
  design_area_report 5_3_eco
  exit
}

# ---------------------------------------------------------------- repair
# The repair runs on the extracted parasitics. Every net whose pins were
# resized, moved or added is ripped up and routed again.
log_step "repair"
set before [cell_states]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set after [cell_states]

set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental -congestion_report_file [stage_report 5_3_eco_congestion.rpt]

log_step "detailed route"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route \
  -droute_end_iter         3 \
  -output_drc              [stage_report 5_3_eco_drc.rpt] \
  -verbose                 1
global_connect
check_supplies

# ---------------------------------------------------------------- reports
log_step "reports"
write_db [file join $build_dir 5_3_eco.odb]
extract_routed
write_timing_reports 5_3_eco
design_area_report 5_3_eco
