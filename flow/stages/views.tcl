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
# write_timing_model gives each output one clock-to-output table, from the
# latest path to the port, which the NIC also reads for hold: on run R13's
# block at SS the model read output hold up to 23 ps better than flat timing
# (check_views). The early model mrt_CORNER_early.lib (read with -min) holds
# the earliest arrival instead: each of its clock-to-output tables is the
# written table moved by the earliest less the latest arrival at the port,
# measured here for each output, clock and edge with the derates of the SDC
# left out, as write_timing_model leaves them out. Both paths end in the same
# port buffer on the same net, so the move is the same at every load. The
# transition tables and the input checks stay as written.
proc output_tables {lines} {
  set tables {}
  set pin {}
  set clock {}
  set table {}
  set index {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      if {$type ne "rising_edge"} {
        set clock {}
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set index [lmap value [split $values ,] {string trim $value}]
    } elseif {[regexp {^\s*values\(} $line]} {
      if {$table ne {} && $clock ne {}} {
        lappend tables [list $pin $clock $table $index]
      }
      set table {}
    } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line]} {
      set table {}
    }
  }
  return $tables
}

proc measure_output_moves {tables} {
  unset_timing_derate
  set moves [dict create]
  foreach table $tables {
    lassign $table pin clock kind index
    set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
    set arrival [dict create]
    foreach check {max min} {
      set path_ends [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $pin] \
                       -path_delay $check -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path_ends] != 1} {
        error "no $check path from $clock to output $pin ($edge)"
      }
      dict set arrival $check [sta::time_sta_ui [[lindex $path_ends 0] data_arrival_time]]
    }
    dict set moves $pin $clock $kind [expr {[dict get $arrival min] - [dict get $arrival max]}]
  }
  return $moves
}

proc write_early_tables {lines moves library file} {
  set out {}
  set pin {}
  set clock {}
  set table {}
  set index {}
  set replaced 0
  foreach line $lines {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock {}
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      if {$type ne "rising_edge"} {
        set clock {}
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set index [lmap value [split $values ,] {string trim $value}]
    } elseif {[regexp {^(\s*)values\(} $line -> indent]} {
      if {$table ne {} && $clock ne {}} {
        regexp {values\("([^"]+)"\)} $line -> written
        set move [dict get $moves $pin $clock $table]
        set values [lmap value [split $written ,] {format %.5f [expr {[string trim $value] + $move}]}]
        set line "${indent}values(\"[join $values {, }]\");"
        incr replaced
      }
      set table {}
    } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line]} {
      set table {}
    }
    lappend out $line
  }
  set channel [open $file w]
  puts $channel [join $out \n]
  close $channel
  return $replaced
}

if {[dict exists $model_corners $view]} {
  set model_file [file join $view_dir mrt_$view.lib]
  set written    [file join $work_dir mrt_${view}_written.lib]
  write_timing_model -library_name mrt_$view -cell_name mrt $written
  set channel [open $written]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set tables [output_tables $lines]
  if {[llength $tables] == 0} {
    error "the written model has no clock-to-output table"
  }
  set moves [measure_output_moves $tables]
  set early [write_early_tables $lines $moves mrt_${view}_early [file join $view_dir mrt_${view}_early.lib]]
  if {$early != [llength $tables]} {
    error "clock-to-output tables: [llength $tables] found, $early moved"
  }
  file rename -force $written $model_file
  set range [lsort -real [concat {*}[lmap {pin clocks} $moves {concat {*}[lmap {clock kinds} $clocks {dict values $kinds}]}]]]
  puts [format "views: %d clock-to-output tables moved by %.1f to %.1f ps in the early model" \
    [llength $tables] [lindex $range 0] [lindex $range end]]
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
