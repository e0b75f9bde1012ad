# ============================================================================
# finish.tcl : fill, final database, netlist and parasitics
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
read_scene_libraries $corner_names
read_db [file join $build_dir 5_3_eco.odb]

# ---------------------------------------------------------------- port nets
# Each port's net carries the port's name, so that the netlist, the SPEF and
# the layout name it alike. A buffer that the ECO puts between a port and its
# logic leaves the port on a new net and the port's name on the net behind the
# buffer; written so, the netlist drove each such output from two nets (run
# R14: iverilog found two drivers on ack_valid, pready, pslverr, scan_out,
# tx_grant_valid and tx_req_ready, and the SPEF named nets that the netlist
# did not have). The net that holds a port's name without the port is renamed
# first.
proc name_port_nets {} {
  set block   [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} {
      continue
    }
    set holder [$block findNet $name]
    if {$holder ne "NULL"} {
      set base  port_core_[regsub -all {[^A-Za-z0-9_]} $name _]
      set other $base
      for {set index 1} {[$block findNet $other] ne "NULL"} {incr index} {
        set other ${base}_$index
      }
      $holder rename $other
    }
    $net rename $name
    incr renamed
  }
  puts "finish: $renamed port nets renamed to their ports"
  return $renamed
}
name_port_nets
set ::clock_tree_built 1
# The constraints are read after the extraction, as sign-off reads them, so
# that each port's reference register (at_mean_arrival) is picked on the
# routed wires; the scenes are made here for the SPEF.
set mode_sdc [dict create \
  func  $sdc_files \
  shift [list [file join $design_root constraints mrt_shift.sdc]]]
dict for {mode files} $mode_sdc {
  set_mode $mode
  foreach corner [dict keys $::scene_libraries] {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $::scene_libraries $corner]
  }
}
set_parasitics

# ---------------------------------------------------------------- fill
# Plain fillers only: decap cells put in after routing can break spacing to
# the wires already drawn. Each threshold flavour needs fillers of its own
# implant.
log_step "fill"
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose -report_file_name [stage_report 6_final_check_placement.rpt]
global_connect
check_supplies
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# ---------------------------------------------------------------- final database
# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
log_step "write"
write_db  [file join $build_dir 6_final.odb]
write_def [file join $build_dir 6_final.def]
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] [file join $build_dir 6_final.v]

# ---------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
log_step "extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir 6_final.spef]
foreach scene [get_scenes *] {
  read_spef -corner $scene [file join $build_dir 6_final.spef]
}
read_modes $mode_sdc

# ---------------------------------------------------------------- reports
log_step "reports"
report_clock_skew -digits 1
write_scene_slacks 6_final
write_timing_reports 6_final
design_area_report 6_final
