# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(MRT_VIEW_CORNER)
if {$corner ni $corner_names} {
  error "unknown corner $corner"
}
set view_dir [file join $build_dir views]
file mkdir $view_dir

# ---------------------------------------------------------------- design
suppress_message STA 1212
read_technology
read_libraries [list $corner]
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1

# The model would count the ports' driving cells into every arc (about 25 ps
# at the clock port), so the views read the SDC without them.
set view_sdc_files {}
foreach file $sdc_files {
  set channel [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*set_driving_cell}]
  close $channel
  set view_sdc [file join $view_dir [file rootname [file tail $file]]_views.sdc]
  set channel [open $view_sdc w]
  puts $channel [join $lines \n]
  close $channel
  lappend view_sdc_files $view_sdc
}
read_constraints $view_sdc_files
set_parasitics
read_spef [file join $build_dir 6_final.spef]

# ---------------------------------------------------------------- timing model
# The model holds the block's own latency, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mrt_[dict get $corner_tag $corner] \
  [file join $view_dir mrt_[dict get $corner_tag $corner].lib]

# ---------------------------------------------------------------- abstract
if {$corner eq [lindex $corner_names 0]} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir mrt.lef]
  write_sdc [file join $view_dir mrt_func.sdc]
}
