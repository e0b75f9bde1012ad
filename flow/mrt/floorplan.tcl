# ============================================================================
# floorplan.tcl : outline, bank tiles and macros of mrt
# ============================================================================

# ---------------------------------------------------------------- outline
# The core holds the cells (scan flops at SDFH size) and the macros at the
# starting utilization, 1.5 times taller than wide.
set block      [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_x     [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {$die_width eq {}} {
  set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_width  [expr {ceil(sqrt($core_area / $aspect_ratio) / $site_x) * $site_x}]
  set core_height [expr {ceil($core_width * $aspect_ratio / $row_height) * $row_height}]
} else {
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
  -site     $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# ---------------------------------------------------------------- tile plan
# Dispatch takes a west column and the sprayer an east column, with the ack
# merge in a strip above and control in a strip below. Update pipeline p
# serves banks p and p + 4, and its two tiles sit side by side in row p,
# counted from the north, so the four pipelines are stacked and the overflow
# table and result FIFOs sit between them. In the wider-than-tall outline the
# same design left M2, M4 and M6 full while the vertical layers were half used
# (runs R3 and F1).
set west_column  [expr {0.09 * $core_width}]
set east_column  [expr {0.09 * $core_width}]
set north_strip  [expr {0.08 * $core_height}]
set south_strip  [expr {0.08 * $core_height}]
set tile_width   [expr {($core_width - $west_column - $east_column) / 2.0}]
set window       [[ord::get_db] findMaster fakeram7_128x64]
set context      [[ord::get_db] findMaster fakeram7_256x32]
set window_w     [ord::dbu_to_microns [$window getWidth]]
set window_h     [ord::dbu_to_microns [$window getHeight]]
set context_h    [ord::dbu_to_microns [$context getHeight]]
set pair_h       [expr {2 * $window_h}]
set row_pitch    [expr {($core_height - $north_strip - $south_strip) / 4.0}]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# The macro pins are drawn on M4 tracks from the macro's origin, so each macro
# sits on a multiple of the M4 track pitch. Off it, the router found no path
# out of the context macros' pins (run R2).
set pin_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$pin_grid getGridPatternY 0] pin_track_origin pin_track_count pin_track_pitch
set pin_pitch [ord::dbu_to_microns $pin_track_pitch]

proc place_bank_macro {inst x y orient} {
  set x [expr {$::core_margin + [snap $x $::site_x]}]
  set y [snap [expr {$::core_margin + [snap $y $::row_height]}] $::pin_pitch]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ---------------------------------------------------------------- macros
# Within a tile the context macro is mirrored so that its pins face east and
# the window pair keeps its pins west, so both face the update pipeline
# between them. Neighbouring tiles then meet back to back.
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    continue
  }
  # Verilog escapes the brackets of generate names in odb, so drop them first.
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $bank_pattern $name -> bank]} {
    error "no bank index in macro name $name"
  }
  set pipe   [expr {$bank % 4}]
  set column [expr {$bank / 4}]
  set tile_y [expr {$south_strip + (3 - $pipe) * $row_pitch + ($row_pitch - $pair_h) / 2}]
  set tile_x [expr {$west_column + $column * $tile_width}]
  if {$master eq "fakeram7_256x32"} {
    place_bank_macro $inst $tile_x [expr {$tile_y + ($pair_h - $context_h) / 2}] MY
  } else {
    set upper [regexp $window_high_pattern $name]
    set window_x [expr {[snap [expr {$tile_x + $tile_width}] $site_x] - ceil($window_w / $site_x) * $site_x}]
    place_bank_macro $inst $window_x \
      [expr {$tile_y + $upper * $window_h}] R0
  }
  incr placed
}
if {$placed != 24} {
  error "placed $placed macros, expected 24"
}

# ---------------------------------------------------------------- keep-outs
# Rows stop 2 um short of every macro side, which also leaves room for the
# hold buffers of the macro inputs.
set halo_x 2.0
set halo_y 1.08
