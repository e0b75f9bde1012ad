# ============================================================================
# check_clock_tree.tcl : clk insertion, skew and port registers
# ============================================================================

# Run by openroad for one corner:
#   MRT_CLOCK_CORNER=slow|fast MRT_CLOCK_DB=file.odb [MRT_CLOCK_SPEF=file.spef]
# Only one corner is loaded per session, since the latencies of several
# loaded corners mix in the arrival search.

source [file join [file dirname [info script]] .. flow mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count

# ---------------------------------------------------------------- limits
set insertion_limit   350.0
set skew_limit        80.0
set port_offset_limit 30.0
set listed_sinks      5

# ---------------------------------------------------------------- outcome
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

proc finish {} {
  foreach text $::problems {
    puts "FAIL: check_clock_tree: $text"
  }
  if {[llength $::problems] > 0} {
    exit 1
  }
  puts "PASS: check_clock_tree $::corner"
  exit 0
}

# ---------------------------------------------------------------- inputs
set corner   [expr {[info exists ::env(MRT_CLOCK_CORNER)] ? $::env(MRT_CLOCK_CORNER) : {}}]
set database [file join $build_dir 6_final.odb]
if {[info exists ::env(MRT_CLOCK_DB)] && $::env(MRT_CLOCK_DB) ne {}} {
  set database [file normalize $::env(MRT_CLOCK_DB)]
}
set spef {}
if {[info exists ::env(MRT_CLOCK_SPEF)] && $::env(MRT_CLOCK_SPEF) ne {}} {
  set spef [file normalize $::env(MRT_CLOCK_SPEF)]
}

if {$corner ni $corner_names} {
  problem "corner '$corner' is not one of $corner_names"
  finish
}
if {![file isfile $database]} {
  problem "database $database is missing"
  finish
}
if {$spef ne {} && ![file isfile $spef]} {
  problem "SPEF $spef is missing"
  finish
}

# ---------------------------------------------------------------- design
suppress_message STA 1212
read_technology
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_constraints $sdc_files

# ---------------------------------------------------------------- parasitics
set unannotated {}
if {$spef ne {}} {
  tee -variable messages -quiet [list read_spef $spef]
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $messages]
  if {[llength $warnings] > 0} {
    puts [join $warnings \n]
    problem "SPEF read with [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  tee -variable messages -quiet {report_parasitic_annotation -report_unannotated}
  foreach line [split $messages \n] {
    if {[regexp {^\s+(\S+)} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  set_parasitics
  # Same clock wire as the tree stage, on M5, in place of the platform's
  # 51 ohm/um clock figure.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}
puts "parasitics: $parasitics"

# ---------------------------------------------------------------- clock
set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
  problem "the constraints define no clock clk"
  finish
}
if {![$clock is_propagated]} {
  problem "clk is not propagated"
}
sta::find_timing_cmd 1

# Late rising arrivals of clk at a pin in ps, by source edge (^ or v), each
# with its kind (prop or ideal). Other clocks are skipped.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\d+ \S+ \S+ clk ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> edge kind]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $edge] || $time > [lindex [dict get $found $edge] 1]} {
      dict set found $edge [list $kind $time]
    }
  }
  $paths finish
  return $found
}

# The port's own arrival is removed, which takes out the source edge time
# where an inverting tree turns a falling edge into a rising one.
set port_arrival [dict create]
foreach transition {rise fall} edge {^ v} {
  set vertex [lindex [[sta::get_port_pin [get_ports clk]] vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\d+ \S+ \S+ clk ([\^v]) \(clock} [$path tag] -> mark] && $mark eq $edge} {
      dict set port_arrival $edge [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
}
if {[dict size $port_arrival] != 2} {
  problem "no clock arrival at the clk port"
  finish
}

# ---------------------------------------------------------------- sinks
# Every register clock pin, the SRAM clock pins included, belongs to clk, to
# another clock or to none. A pin without a clock is unmeasured and fails.
set arrival      [dict create]
set other_count  0
set unclocked    {}
set unpropagated {}
set sink_cells   [dict create]
foreach pin [all_registers -clock_pins] {
  set found [clock_arrivals $pin]
  if {[dict size $found] == 0} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set clocked 0
    while {[$paths has_next]} {
      if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
        set clocked 1
      }
    }
    $paths finish
    if {$clocked} {
      incr other_count
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set latest {}
  dict for {edge value} $found {
    lassign $value kind time
    if {$kind ne "prop"} {
      lappend unpropagated [get_full_name $pin]
    }
    set time [expr {$time - [dict get $port_arrival $edge]}]
    if {$latest eq {} || $time > $latest} {
      set latest $time
    }
  }
  dict set arrival [get_full_name $pin] $latest
  dict set sink_cells [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]
}

if {[llength $unclocked] > 0} {
  problem "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}
if {[llength $unpropagated] > 0} {
  problem "[llength $unpropagated] clk sinks see an ideal clock, first [lindex $unpropagated 0]"
}
if {[dict size $arrival] == 0} {
  problem "no clk sinks found"
  finish
}

# A leaf net missing from the SPEF would be timed without wire.
if {[dict size $unannotated] > 0} {
  set bare_nets {}
  foreach name [dict keys $arrival] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        dict set bare_nets [get_full_name $driver] 1
      }
    }
  }
  if {[dict size $bare_nets] > 0} {
    problem "[dict size $bare_nets] clk leaf nets have no SPEF parasitics, first driven by [lindex [dict keys $bare_nets] 0]"
  }
}

# Every SRAM must be clocked by clk.
set sram_count 0
set sram_sinks 0
foreach master $macro_masters {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    incr sram_count
    set name [get_full_name $cell]/clk
    if {[dict exists $arrival $name]} {
      incr sram_sinks
    } else {
      problem "SRAM clock pin $name is not reached by clk"
    }
  }
}
if {$sram_count == 0} {
  problem "no SRAM macros in the database"
}

# Every sink cell must capture on the rising clock edge, the edge measured.
set checked_cells {}
dict for {name cell} $sink_cells {
  if {$cell in $checked_cells} {
    continue
  }
  lappend checked_cells $cell
  set vertex [lindex [[get_pins $name] vertices] 0]
  set edges  [$vertex out_edge_iterator]
  set active {}
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      foreach arc [$edge timing_arcs] {
        lappend active [$arc from_edge_name]
      }
    }
  }
  $edges finish
  if {[lsort -unique $active] ne "rise"} {
    problem "$cell captures on '[lsort -unique $active]', not on the rising edge"
  }
}

# ---------------------------------------------------------------- figures
set ranked [lsort -real -index 1 [lmap {name time} [dict get $arrival] {list $name $time}]]
set count  [llength $ranked]
set first  [lindex $ranked 0 1]
set last   [lindex $ranked end 1]
set total  0.0
foreach item $ranked {
  set total [expr {$total + [lindex $item 1]}]
}
set mean [expr {$total / $count}]
set skew [expr {$last - $first}]

# ---------------------------------------------------------------- port registers
# Port registers take D from an input timed on clk or drive an output timed
# on clk. The port lists come from the timing graph, so the SDC stays the
# only place that assigns ports to clocks.
set clk_inputs {}
foreach port [all_inputs -no_clocks] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {^\d+ \S+ \S+ clk [\^v] clk_src} [[$paths next] tag]]} {
      lappend clk_inputs $port
      break
    }
  }
  $paths finish
}
set clk_outputs {}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1 -unconstrained] {
  set target [$path_end target_clk]
  if {$target ne "NULL" && [get_name $target] eq "clk"} {
    lappend clk_outputs [[$path_end vertex] pin]
  }
}

# A data pin has a setup check. Asynchronous set and clear pins have
# recovery checks and are left out, so rst_n adds no port register.
proc is_data_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges  [$vertex in_edge_iterator]
  set found  0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set found 1
    }
  }
  $edges finish
  return $found
}

set port_registers [dict create]
if {[llength $clk_inputs] > 0} {
  foreach pin [get_fanout -from $clk_inputs -flat -endpoints_only] {
    if {![is_data_pin $pin]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[dict exists $arrival [get_full_name $clock_pin]]} {
        dict set port_registers [get_full_name $clock_pin] input
      }
    }
  }
}
if {[llength $clk_outputs] > 0} {
  foreach pin [get_fanin -to $clk_outputs -flat -startpoints_only] {
    if {[dict exists $arrival [get_full_name $pin]]} {
      dict set port_registers [get_full_name $pin] output
    }
  }
}

set offsets {}
dict for {name side} $port_registers {
  set offset [expr {[dict get $arrival $name] - $mean}]
  lappend offsets [list $name $side $offset [expr {abs($offset)}]]
}
set offsets [lsort -real -decreasing -index 3 $offsets]
if {[llength $offsets] == 0} {
  problem "no port registers found on clk"
  set worst_offset {}
} else {
  set worst_offset [lindex $offsets 0 3]
}

# ---------------------------------------------------------------- verdicts
set verdicts {}
proc verdict {name value limit} {
  set result [expr {$value ne {} && $value <= $limit ? "PASS" : "FAIL"}]
  if {$value eq {}} {
    problem "$name not measured"
  } elseif {$result eq "FAIL"} {
    problem [format "%s %.1f ps, limit %.0f ps" $name $value $limit]
  }
  lappend ::verdicts [format "%-30s %8s ps %8.0f ps   %s" $name \
    [expr {$value eq {} ? "-" : [format %.1f $value]}] $limit $result]
}
# Arrivals of an ideal clock still carry the tree's delays, but at ideal
# slews, so they count as unmeasured.
set measured [expr {[llength $unpropagated] == 0}]
verdict "insertion delay"      [expr {$measured ? $last : {}}]         $insertion_limit
verdict "skew"                 [expr {$measured ? $skew : {}}]         $skew_limit
verdict "port register offset" [expr {$measured ? $worst_offset : {}}] $port_offset_limit

# ---------------------------------------------------------------- report
set lines {}
lappend lines "clk insertion and skew, corner $corner ([dict get $corner_tag $corner])"
lappend lines ""
lappend lines [format "%-30s %s" "database" $database]
lappend lines [format "%-30s %s" "parasitics" $parasitics]
lappend lines [format "%-30s %s" "arrival" "late rising edge at the sink, derated"]
lappend lines [format "%-30s %s" "source" "clk port with its SDC driving cell"]
lappend lines ""
lappend lines [format "%-30s %8d" "clk sinks" $count]
lappend lines [format "%-30s %8d" "  SRAM clock pins" $sram_sinks]
lappend lines [format "%-30s %8d" "  register clock pins" [expr {$count - $sram_sinks}]]
lappend lines [format "%-30s %8d" "sinks of other clocks" $other_count]
lappend lines [format "%-30s %8d" "register pins without clock" [llength $unclocked]]
if {$spef ne {}} {
  lappend lines [format "%-30s %8d" "drivers missing from the SPEF" [dict size $unannotated]]
}
lappend lines [format "%-30s %8d" "port registers" [llength $offsets]]
lappend lines [format "%-30s %8d" "  clk input ports" [llength $clk_inputs]]
lappend lines [format "%-30s %8d" "  clk output ports" [llength $clk_outputs]]
lappend lines ""
lappend lines [format "%-30s %8.1f ps" "earliest arrival" $first]
lappend lines [format "%-30s %8.1f ps" "mean arrival" $mean]
lappend lines [format "%-30s %8.1f ps" "latest arrival" $last]
lappend lines [format "%-30s %8.1f ps" "skew" $skew]
lappend lines ""
lappend lines [format "%-30s %11s %11s" "Target" "Measured" "Limit"]
lappend lines {*}$verdicts
lappend lines ""
lappend lines "Earliest sinks"
foreach item [lrange $ranked 0 $listed_sinks-1] {
  lassign $item name time
  lappend lines [format "  %8.1f ps  %-24s %s" $time [dict get $sink_cells $name] $name]
}
lappend lines "Latest sinks"
foreach item [lreverse [lrange $ranked end-[expr {$listed_sinks - 1}] end]] {
  lassign $item name time
  lappend lines [format "  %8.1f ps  %-24s %s" $time [dict get $sink_cells $name] $name]
}
lappend lines "Port registers farthest from the mean"
foreach item [lrange $offsets 0 $listed_sinks-1] {
  lassign $item name side offset
  lappend lines [format "  %+8.1f ps  %-6s %s" $offset $side $name]
}
if {[llength $problems] > 0} {
  lappend lines ""
  foreach text $problems {
    lappend lines "problem: $text"
  }
}

file mkdir $report_dir
set report [file join $report_dir clock_tree_$corner.rpt]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "report: $report"
finish
