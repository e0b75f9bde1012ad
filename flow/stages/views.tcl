# ============================================================================
# views.tcl : hand-off views of the final block
# ============================================================================

source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count

# ---------------------------------------------------------------- session
# One view set a session: a timing model at one corner (SS, FF or TT), the
# layout views with the func SDC, or the shift SDC.
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
dict set corner_tag typical TT
set model_corners [dict create SS slow FF fast TT typical]
set view $::env(MRT_VIEW)
set mode_sdc [dict create func $sdc_files shift [list [file join $design_root constraints mrt_shift.sdc]]]

if {[dict exists $model_corners $view]} {
  set corners [list [dict get $model_corners $view]]
  set mode func
} elseif {$view eq "layout"} {
  set corners [dict values $model_corners]
  set mode func
} elseif {$view eq "shift"} {
  set corners [dict values $model_corners]
  set mode shift
} else {
  error "unknown view set $view"
}

set view_dir [file join $build_dir views]
set work_dir [file join $build_dir views_work]
file mkdir $view_dir $work_dir

# ---------------------------------------------------------------- design
suppress_message STA 1212
read_technology
read_libraries $corners
read_db [file join $build_dir 6_final.odb]
set ::clock_tree_built 1

# ---------------------------------------------------------------- constraints
# The model would count the ports' driving cells and output loads into its
# arcs, which the NIC then counts again: about 25 ps at the clock port, and
# the SDC's 10 fF on every clock-to-output table. A model reads its SDC
# without them.
set sdc_list [dict get $mode_sdc $mode]
if {[llength $corners] == 1} {
  set model_sdc_list {}
  foreach file $sdc_list {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(set_driving_cell|set_load)\s}]
    close $channel
    set model_sdc [file join $work_dir [file rootname [file tail $file]]_$view.sdc]
    set channel [open $model_sdc w]
    puts $channel [join $lines \n]
    close $channel
    lappend model_sdc_list $model_sdc
  }
  set sdc_list $model_sdc_list
}

set_parasitics
foreach corner $corners {
  read_spef -corner $corner [file join $build_dir 6_final.spef]
}
read_constraints $sdc_list

# ---------------------------------------------------------------- timing model
if {[dict exists $model_corners $view]} {
  write_timing_model -library_name mrt_$view -cell_name mrt [file join $view_dir mrt_$view.lib]
  exit
}

# ---------------------------------------------------------------- constraints for the netlist
# Written after the SPEF is read, so that each port's reference register is
# the one nearest the mean clock arrival over SS, FF and TT.
write_sdc -no_timestamp -digits 3 [file join $view_dir mrt_$mode.sdc]
if {$view eq "shift"} {
  exit
}

# ---------------------------------------------------------------- netlists
# Fillers and taps are physical only, so the timing netlist leaves them out.
set physical_cells {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    lappend physical_cells $master
  }
}
write_verilog -remove_cells $physical_cells [file join $view_dir mrt.v]
write_verilog -include_pwr_gnd [file join $view_dir mrt_physical.v]

# ---------------------------------------------------------------- layout and parasitics
foreach {name source} {mrt.gds 6_final.gds mrt.spef 6_final.spef} {
  exec ln -sfn [file join .. $source] [file join $view_dir $name]
}

# ---------------------------------------------------------------- abstract
# Written last, since make takes it as the mark of the whole set.
write_abstract_lef -bloat_occupied_layers [file join $view_dir mrt.lef]
