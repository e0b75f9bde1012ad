# ============================================================================
# check_views.tcl : hand-off views read back against the block
# ============================================================================

# Run by scripts/check_views.py, one part a session:
#   MRT_CHECK_PART=layout|netlist|shift|flat|model MRT_CHECK_CORNER=SS|FF|TT
#   MRT_CHECK_VIEWS=views folder MRT_CHECK_DATA=folder of the block's figures
#   MRT_CHECK_DRIVERS=1 to compare ports with the SDC's driving cells
# layout and flat read the final database. netlist, shift and model read only
# the views, as the NIC flow would.

source [file join [file dirname [info script]] .. flow mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
dict set corner_tag typical TT

# ---------------------------------------------------------------- limits
# Port arcs of the model against flat timing, in ps (integration notes,
# section 8.4)
set arc_tolerance   5.0
set obstructed      {M1 M2 M3 M4 M5 M6 M7}
set supply_layer    M9
set clk_pin_x       [expr {$core_margin + 0.6}]
set rst_pin_x_max   20.0
set apb_ports       {psel penable pwrite paddr pwdata prdata pready pslverr}
set async_ports     {rst_n presetn}

# ---------------------------------------------------------------- outcome
set problems {}

proc problem {text} {
  lappend ::problems $text
  puts "problem: $text"
}

proc finish {} {
  foreach text [lrange $::problems 0 29] {
    puts "FAIL: check_views $::part: $text"
  }
  if {[llength $::problems] > 30} {
    puts "FAIL: check_views $::part: [expr {[llength $::problems] - 30}] more problems"
  }
  if {[llength $::problems] > 0} {
    exit 1
  }
  puts "PASS: check_views $::part"
  exit 0
}

proc require_file {path} {
  if {![file isfile $path]} {
    problem "$path is missing"
    finish
  }
  return $path
}

# Every warning or error of a read is a problem: OpenSTA and OpenROAD only
# warn about unknown names, and a view with them is not what was built.
proc quiet_read {what command} {
  tee -variable messages -quiet $command
  foreach line [split $messages \n] {
    if {[regexp {(?:Warning|WARNING|Error|ERROR)} $line]} {
      problem "$what: $line"
    }
  }
}

proc write_data {name value} {
  set channel [open [file join $::data_dir $name] w]
  puts $channel $value
  close $channel
}

proc read_data {name} {
  set path [require_file [file join $::data_dir $name]]
  set channel [open $path]
  set value [read $channel]
  close $channel
  return $value
}

# ---------------------------------------------------------------- inputs
set part     [expr {[info exists ::env(MRT_CHECK_PART)] ? $::env(MRT_CHECK_PART) : {}}]
set view     [expr {[info exists ::env(MRT_CHECK_CORNER)] ? $::env(MRT_CHECK_CORNER) : {}}]
set view_dir [file normalize [expr {[info exists ::env(MRT_CHECK_VIEWS)] ? $::env(MRT_CHECK_VIEWS) : [file join $build_dir views]}]]
set data_dir [file normalize [expr {[info exists ::env(MRT_CHECK_DATA)] ? $::env(MRT_CHECK_DATA) : [file join $build_dir views_check]}]]
file mkdir $data_dir
set corner_of [dict create SS slow FF fast TT typical]
set drivers   [expr {[info exists ::env(MRT_CHECK_DRIVERS)] && $::env(MRT_CHECK_DRIVERS) eq "1"}]
set run_name  $view[expr {$drivers ? "_drivers" : ""}]

if {$part ni {layout netlist shift flat model}} {
  problem "part '$part' is not one of layout netlist shift flat model"
  finish
}
if {$part in {flat model} && ![dict exists $corner_of $view]} {
  problem "corner '$view' is not one of [dict keys $corner_of]"
  finish
}

# ---------------------------------------------------------------- documents
# A simple reStructuredText table under a heading, as a list of rows. A row
# whose first cell is empty continues the row above.
proc document_table {file heading} {
  set channel [open [require_file $file]]
  set lines [split [read $channel] \n]
  close $channel
  set start [lsearch -exact $lines $heading]
  if {$start < 0} {
    problem "$file has no heading '$heading'"
    finish
  }
  set rulers {}
  for {set index $start} {$index < [llength $lines] && [llength $rulers] < 3} {incr index} {
    if {[regexp {^=+( +=+)+ *$} [lindex $lines $index]]} {
      lappend rulers $index
    }
  }
  if {[llength $rulers] < 3} {
    problem "$file: no table under '$heading'"
    finish
  }
  set columns {}
  foreach match [regexp -all -inline -indices {=+} [lindex $lines [lindex $rulers 0]]] {
    lappend columns [lindex $match 0]
  }
  set rows {}
  for {set index [expr {[lindex $rulers 1] + 1}]} {$index < [lindex $rulers 2]} {incr index} {
    set line [lindex $lines $index]
    set cells {}
    foreach begin $columns end [lrange $columns 1 end] {
      set last [expr {$end eq {} ? [string length $line] : $end - 1}]
      lappend cells [string trim [string range $line $begin $last]]
    }
    if {[lindex $cells 0] eq {} && [llength $rows] > 0} {
      set previous [lindex $rows end]
      set merged {}
      foreach old $previous new $cells {
        lappend merged [string trim "$old $new"]
      }
      lset rows end $merged
    } else {
      lappend rows $cells
    }
  }
  return $rows
}

# Edge and bit count of every port from the interface table, and the pin
# layer and pin count of every edge from the pin plan.
proc pin_plan {} {
  set ports [dict create]
  foreach row [document_table [file join $::design_root doc interface.rst] "2. Ports"] {
    lassign $row name direction width clock edge
    dict set ports $name [dict create direction $direction width $width clock $clock edge $edge]
  }
  set edges [dict create]
  foreach row [document_table [file join $::design_root doc specification.rst] "9.4 Pins"] {
    lassign $row edge names count layer
    set edge [string tolower $edge]
    dict incr edges $edge.count $count
    dict set edges $edge.layer $layer
    foreach name [split [string map {, { }} $names]] {
      if {$name eq {}} {
        continue
      }
      if {$name eq "APB"} {
        set listed $::apb_ports
      } else {
        set listed [list $name]
      }
      foreach port $listed {
        if {![dict exists $ports $port]} {
          problem "pin plan names $port, which the interface table lacks"
        } elseif {[dict get $ports $port edge] ne $edge} {
          problem "pin plan puts $port on the $edge edge, the interface table on [dict get $ports $port edge]"
        }
      }
    }
  }
  return [list $ports $edges]
}

proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc box_edge {box width height} {
  lassign $box x0 y0 x1 y1
  set edges {}
  if {$x0 == 0} {lappend edges west}
  if {$x1 == $width} {lappend edges east}
  if {$y0 == 0} {lappend edges south}
  if {$y1 == $height} {lappend edges north}
  return $edges
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# ---------------------------------------------------------------- layout
# The abstract against the block and the pin plan.
proc check_layout {} {
  source [file join $::design_root flow lib util.tcl]
  read_db [require_file [file join $::build_dir 6_final.odb]]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  quiet_read "abstract" [list read_lef -library [require_file [file join $::view_dir mrt.lef]]]
  set master [[ord::get_db] findMaster mrt]
  if {$master eq "NULL"} {
    problem "the abstract holds no macro mrt"
    finish
  }

  # Outline
  set width  [$master getWidth]
  set height [$master getHeight]
  if {$width != [$die dx] || $height != [$die dy]} {
    problem "abstract is [microns $width] x [microns $height] um, the die [microns [$die dx]] x [microns [$die dy]] um"
  }
  if {[$master getType] ne "BLOCK"} {
    problem "abstract class is [$master getType], not BLOCK"
  }

  # Pins of the block and of the abstract
  set block_pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      set boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set block_pins [$bterm getName] [lsort $boxes]
    }
  }
  set lef_pins [dict create]
  set supply_pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply_pins [$mterm getName] [list [$mterm getSigType] $boxes]
    } else {
      dict set lef_pins [$mterm getName] [lsort $boxes]
    }
  }
  # Obstructions: every signal layer is closed over the whole outline
  set covered [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      dict set covered $layer 1
    }
  }
  foreach layer $::obstructed {
    if {![dict exists $covered $layer]} {
      problem "the abstract leaves $layer open inside the outline"
    }
  }
  puts "obstructed over the outline: [lsort [dict keys $covered]]"

  # Supply pins against the grid's straps
  foreach {net type} {VDD POWER VSS GROUND} {
    set straps {}
    set dbnet [$block findNet $net]
    if {$dbnet ne "NULL"} {
      foreach swire [$dbnet getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [[$wire getTechLayer] getName] eq $::supply_layer} {
            lappend straps [list $::supply_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    if {![dict exists $supply_pins $net]} {
      problem "the abstract has no supply pin $net"
      continue
    }
    lassign [dict get $supply_pins $net] found_type shapes
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    puts [format "supply %-3s %3d shapes on %s; the grid has %d %s straps" \
      $net [llength $shapes] $layers [llength $straps] $::supply_layer]
    if {$found_type ne $type} {
      problem "$net is a $found_type pin, not $type"
    }
    if {$layers ne [list $::supply_layer]} {
      problem "$net pins are on $layers, not only on $::supply_layer"
    }
    if {[llength $straps] == 0} {
      problem "the grid has no $::supply_layer strap of $net"
    }
    foreach strap $straps {
      if {$strap ni $shapes} {
        problem "$net strap at [lmap value [lrange $strap 1 end] {microns $value}] um on $::supply_layer is not a pin of the abstract"
      }
    }
  }

  # Signal pins against the block's ports
  puts [format "abstract: %d signal pins, %d supply pins; block: %d signal ports" \
    [dict size $lef_pins] [dict size $supply_pins] [dict size $block_pins]]
  foreach name [dict keys $block_pins] {
    if {![dict exists $lef_pins $name]} {
      problem "port $name has no pin in the abstract"
    } elseif {[dict get $lef_pins $name] ne [dict get $block_pins $name]} {
      problem "pin $name differs from the block: [dict get $lef_pins $name] against [dict get $block_pins $name]"
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $block_pins $name]} {
      problem "abstract pin $name is no port of the block"
    }
  }

  # Pin plan
  lassign [pin_plan] ports edges
  set counts [dict create]
  foreach name [lsort [dict keys $lef_pins]] {
    set base [port_base $name]
    if {![dict exists $ports $base]} {
      problem "pin $name is not in the interface table"
      continue
    }
    set edge [dict get $ports $base edge]
    foreach shape [dict get $lef_pins $name] {
      set layer [lindex $shape 0]
      set found [box_edge [lrange $shape 1 end] $width $height]
      if {$edge ni $found} {
        problem "pin $name lies on '$found', the plan puts it on the $edge edge"
      }
      if {[dict exists $edges $edge.layer] && $layer ne [dict get $edges $edge.layer]} {
        problem "pin $name is on $layer, the plan puts the $edge edge on [dict get $edges $edge.layer]"
      }
    }
    dict incr counts $edge
  }
  set planned_total 0
  foreach edge {west north east south} {
    set planned [expr {[dict exists $edges $edge.count] ? [dict get $edges $edge.count] : 0}]
    set found   [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
    incr planned_total $planned
    puts [format "pins %-6s %4d in the abstract, %4d planned" $edge $found $planned]
    if {$found != $planned} {
      problem "$found pins on the $edge edge, the plan has $planned"
    }
  }
  set width_total 0
  dict for {name fields} $ports {
    if {[dict get $fields width] ne {}} {
      incr width_total [dict get $fields width]
    }
  }
  if {$width_total != $planned_total || [dict size $lef_pins] != $planned_total} {
    problem "[dict size $lef_pins] signal pins, the plan has $planned_total and the interface table $width_total bits"
  }

  # Placement rules of the clock and reset pins
  foreach {name rule} [list clk x_at rst_n x_below] {
    if {![dict exists $lef_pins $name]} {
      continue
    }
    lassign [lindex [dict get $lef_pins $name] 0] layer x0 y0 x1 y1
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    if {$rule eq "x_at" && abs($x - $::clk_pin_x) > 0.05} {
      problem "clk pin at x = $x um, the plan fixes it at $::clk_pin_x um"
    }
    if {$rule eq "x_below" && $x > $::rst_pin_x_max} {
      problem "rst_n pin at x = $x um, the plan keeps it below $::rst_pin_x_max um"
    }
  }

  # West and east pins stand in the gaps between the banks of the macros on
  # their half of the die, as the pin placement finds them
  set columns {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set side [expr {[$box xMax] < $middle ? "west" : "east"}]
      lappend columns [list $side [$box yMin] [$box yMax]]
    }
  }
  puts "macros facing the west and east pins: [llength $columns]"
  dict for {name shapes} $lef_pins {
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      foreach span $columns {
        lassign $span edge low high
        if {$edge in [box_edge [list $x0 $y0 $x1 $y1] $width $height] && $y1 > $low && $y0 < $high} {
          problem "pin $name on the $edge edge faces a macro ([microns $low] to [microns $high] um)"
          break
        }
      }
    }
  }

  # Figures for the other parts
  set physical 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
      incr physical
    }
  }
  write_data block.tcl [list instances [llength [$block getInsts]] physical $physical \
    ports [lsort [dict keys $block_pins]] die [list [microns [$die dx]] [microns [$die dy]]]]
}

# ---------------------------------------------------------------- netlist, parasitics, constraints
proc check_netlist {{mode func}} {
  set figures [read_data block.tcl]
  source [file join $::design_root flow lib util.tcl]
  suppress_message STA 1212
  read_technology
  read_libraries slow
  set files [expr {$mode eq "func" ? {mrt.v 0 mrt_physical.v 1} : {}}]
  foreach {file physical} $files {
    set netlist [require_file [file join $::view_dir $file]]
    set channel [open $netlist]
    set count [regexp -all -line {^\s*\S+_ASAP7_75t_\S+\s+\S+\s*\(|^\s*fakeram7_\S+\s+\S+\s*\(} [read $channel]]
    close $channel
    set expected [dict get $figures instances]
    if {!$physical} {
      set expected [expr {$expected - [dict get $figures physical]}]
    }
    puts [format "%-15s %7d instances, %7d in the block" $file $count $expected]
    if {$count != $expected} {
      problem "$file has $count instances, the block $expected"
    }
  }

  # The timing netlist linked and annotated as the NIC reads it
  quiet_read "mrt.v" [list read_verilog [file join $::view_dir mrt.v]]
  quiet_read "link" {link_design mrt}
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  set block_ports [dict get $figures ports]
  foreach name $ports {
    if {$name ni $block_ports} {
      problem "netlist port $name is no port of the block"
    }
  }
  if {[llength $ports] != [llength $block_ports]} {
    problem "netlist has [llength $ports] ports, the block [llength $block_ports]"
  }
  quiet_read "mrt.spef" [list read_spef [require_file [file join $::view_dir mrt.spef]]]
  set unannotated [unannotated_drivers]
  set block_unannotated [read_data annotation_SS.txt]
  if {$unannotated != $block_unannotated} {
    problem "$unannotated drivers without parasitics on mrt.v, $block_unannotated on the block"
  }

  # The mode's SDC must stand alone and leave nothing unconstrained
  set sdc [require_file [file join $::view_dir mrt_$mode.sdc]]
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s|/opt/|at_mean_arrival} $text]} {
    problem "mrt_$mode.sdc refers to files or procedures outside itself"
  }
  quiet_read "mrt_$mode.sdc" [list read_sdc $sdc]
  foreach clock {clk pclk} {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      problem "mrt_$mode.sdc has no clock $clock"
    }
  }
  tee -variable setup_report -quiet {check_setup -verbose}
  if {![check_setup]} {
    puts $setup_report
    problem "check_setup with mrt_$mode.sdc is not clean"
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# ---------------------------------------------------------------- port timing
# Both sides use the same neutral constraints: ideal inputs with no driving
# cell and no delay, the SDC's output load, no derate and no uncertainty, so
# that a slack is the period less the arc. The resets are bounded to their
# synchronizers by exceptions that a cell model can't hold, so they are left
# out.
proc port_clocks {} {
  set sdc [require_file [file join $::view_dir mrt_func.sdc]]
  set channel [open $sdc]
  set clocks [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -max .*\[get_ports \{(\S+)\}\]$} $line -> kind clock port]} {
      if {[port_base $port] ni $::async_ports} {
        dict set clocks $port [list $kind $clock]
      }
    }
  }
  close $channel
  if {[dict size $clocks] == 0} {
    problem "mrt_func.sdc gives no port a clock"
    finish
  }
  return $clocks
}

proc neutral_constraints {clocks} {
  set periods [dict create]
  set sdc [open [file join $::view_dir mrt_func.sdc]]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> name period port]} {
      create_clock -name $name -period $period [get_ports $port]
    }
  }
  close $sdc
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_load 10 [all_outputs]
  dict for {port fields} $clocks {
    lassign $fields kind clock
    set_${kind}_delay 0 -clock $clock [get_ports $port]
  }

  # The NIC's drivers, as sign-off gives them, to see what the model's ideal
  # input edge leaves out
  if {$::drivers} {
    set sdc [open [file join $::view_dir mrt_func.sdc]]
    foreach line [split [read $sdc] \n] {
      if {[string match {set_driving_cell *} $line]} {
        eval $line
      }
    }
    close $sdc
  }
}

proc unannotated_drivers {} {
  tee -variable annotation -quiet {report_parasitic_annotation}
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    problem "no parasitic annotation report"
    finish
  }
  return $count
}

# Worst setup and hold slack of the paths from each input and to each output.
proc port_slacks {clocks} {
  set slacks [dict create]
  dict for {port fields} $clocks {
    set kind [lindex $fields 0]
    foreach check {max min} {
      if {$kind eq "input"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $check -group_path_count 4 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $check -group_path_count 4 -endpoint_path_count 1]
      }
      set worst {}
      foreach path_end $paths {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $port $check $worst
    }
  }
  return $slacks
}

proc check_flat {} {
  set ::thread_count [expr {[info exists ::env(MRT_THREADS)] && $::env(MRT_THREADS) ne {} ? $::env(MRT_THREADS) : 1}]
  source [file join $::design_root flow lib util.tcl]
  set_thread_count $::thread_count
  suppress_message STA 1212
  set corner [dict get $::corner_of $::view]
  read_technology
  read_libraries [list $corner]
  read_db [require_file [file join $::build_dir 6_final.odb]]
  set_parasitics
  read_spef -corner $corner [require_file [file join $::build_dir 6_final.spef]]
  write_data annotation_$::view.txt [unannotated_drivers]
  set clocks [port_clocks]
  neutral_constraints $clocks
  write_data flat_$::run_name.tcl [port_slacks $clocks]
}

proc check_model {} {
  set corner [dict get $::corner_of $::view]
  source [file join $::design_root flow lib util.tcl]
  suppress_message STA 1212
  read_technology
  quiet_read "mrt.lef" [list read_lef -library [require_file [file join $::view_dir mrt.lef]]]
  read_libraries [list $corner]
  # The late model times setup, the early one hold, as the NIC reads them.
  quiet_read "mrt_$::view.lib" [list read_liberty -corner $corner -max [require_file [file join $::view_dir mrt_$::view.lib]]]
  quiet_read "mrt_${::view}_early.lib" [list read_liberty -corner $corner -min [require_file [file join $::view_dir mrt_${::view}_early.lib]]]

  # One instance of the model, with the block's ports, as the NIC sees it
  set channel [open [require_file [file join $::view_dir mrt.v]]]
  set text [read $channel]
  close $channel
  set names {}
  set declarations {}
  set connections {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper [file join $::data_dir mrt_top_$::view.v]
  set channel [open $wrapper w]
  puts $channel "module mrt_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  mrt block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design mrt_top

  set clocks [port_clocks]
  neutral_constraints $clocks
  set model [port_slacks $clocks]
  write_data model_$::run_name.tcl $model
  set flat [read_data flat_$::run_name.tcl]

  # Largest difference and misses by direction and check
  set summary [dict create]
  dict for {port checks} $flat {
    set kind [lindex [dict get $clocks $port] 0]
    foreach check {max min} {
      set group "$kind [expr {$check eq "max" ? "setup" : "hold"}]"
      set flat_slack  [dict get $checks $check]
      set model_slack [dict get $model $port $check]
      if {($flat_slack eq {}) != ($model_slack eq {})} {
        problem "$port $check: flat '$flat_slack' ps, model '$model_slack' ps"
        continue
      }
      if {$flat_slack eq {}} {
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      dict incr summary "$group count"
      if {![dict exists $summary "$group low"] || $difference < [dict get $summary "$group low"]} {
        dict set summary "$group low" $difference
        dict set summary "$group low port" $port
      }
      if {![dict exists $summary "$group high"] || $difference > [dict get $summary "$group high"]} {
        dict set summary "$group high" $difference
        dict set summary "$group high port" $port
      }
      if {abs($difference) > $::arc_tolerance} {
        dict incr summary "$group misses"
        problem [format "%s %s: model slack %.1f ps, flat %.1f ps, %+.1f ps" \
          $port [lindex $group 1] $model_slack $flat_slack $difference]
      }
    }
  }
  foreach group {"input setup" "input hold" "output setup" "output hold"} {
    if {![dict exists $summary "$group count"]} {
      problem "no $group check to compare"
      continue
    }
    set misses [expr {[dict exists $summary "$group misses"] ? [dict get $summary "$group misses"] : 0}]
    puts [format "model %s %-20s: %3d ports, model less flat %+6.1f ps (%s) to %+6.1f ps (%s), %3d beyond %.1f ps" \
      $::run_name $group [dict get $summary "$group count"] \
      [dict get $summary "$group low"] [dict get $summary "$group low port"] \
      [dict get $summary "$group high"] [dict get $summary "$group high port"] $misses $::arc_tolerance]
  }
}

# ---------------------------------------------------------------- run
if {$part eq "shift"} {
  check_netlist shift
} else {
  check_$part
}
finish
