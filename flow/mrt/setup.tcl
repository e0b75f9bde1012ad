# ============================================================================
# setup.tcl : settings of the flat block mrt
# ============================================================================

# ---------------------------------------------------------------- design
set design_name     mrt
set design_root     [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir       [file join $design_root build mrt]
set report_dir      [file join $build_dir reports]
set platform_dir    [file join $design_root build platform asap7]
set thread_count    8
if {[info exists ::env(MRT_THREADS)] && $::env(MRT_THREADS) ne {}} {
  set thread_count $::env(MRT_THREADS)
}

if {[info exists ::env(MRT_BUILD_DIR)] && $::env(MRT_BUILD_DIR) ne {}} {
  set build_dir  [file normalize $::env(MRT_BUILD_DIR)]
  set report_dir [file join $build_dir reports]
}
if {[info exists ::env(MRT_PLATFORM_DIR)] && $::env(MRT_PLATFORM_DIR) ne {}} {
  set platform_dir [file normalize $::env(MRT_PLATFORM_DIR)]
}

# ---------------------------------------------------------------- sources
# The source list is the one the testbench and sign-off read from design.json.
set channel [open [file join $design_root design.json]]
set design_json [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^]]*)\]} $design_json -> file_list]} {
  error "design.json has no file list"
}
set rtl_files [lmap file [regexp -all -inline {[^\s",]+} $file_list] {file join $design_root $file}]
set sdc_files [list [file join $design_root constraints mrt_func.sdc]]

if {[info exists ::env(MRT_RTL_FILES)] && $::env(MRT_RTL_FILES) ne {}} {
  set rtl_files [lmap file $::env(MRT_RTL_FILES) {file normalize $file}]
}
if {[info exists ::env(MRT_SDC_FILES)] && $::env(MRT_SDC_FILES) ne {}} {
  set sdc_files [lmap file $::env(MRT_SDC_FILES) {file normalize $file}]
}

# ---------------------------------------------------------------- libraries
set vt_flavors      {L SL R}
set macro_masters   {fakeram7_128x64 fakeram7_256x32}
set withdrawn_macro fakeram_256x64

set corner_names    {slow fast}
set corner_tag      [dict create slow SS fast FF]
set synth_corner    slow
set timing_corner   slow

# ---------------------------------------------------------------- synthesis
set clock_period_ps 941
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_L
set sync_flop_cell  DFFASRHQNx1_ASAP7_75t_L
set dont_use_cells {
  *x1p*_ASAP7*  *xp*_ASAP7*
  DFFHQx4_*     DFFLQx4_*     DFFLQN*
  SDF*          ICG*          DHL*          DLL*
  *_ASAP7_75t_SRAM
}

# ---------------------------------------------------------------- floorplan
# The outline is fixed since RTL freeze (specification, section 9.1). The
# utilization and aspect ratio that sized it are kept for the record only.
set target_utilization 0.52
set aspect_ratio       1.5
set site_name          asap7sc7p5t
set core_margin        2.16
set die_width          171.018
set die_height         254.610
set scan_flop_map      [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25
set bank_pattern       {memory\[([0-9]+)\]\.}
set window_high_pattern {rows_high}

# ---------------------------------------------------------------- routing
set min_signal_layer   M2
set max_signal_layer   M7
set pin_layer_x        M4
set pin_layer_y        M5
# Share of each layer's tracks that global routing leaves unused. M2 and M3
# keep the most for the cells' pin access, which the detailed router does on
# them, and the upper layers, with no pins, route close to their tracks. With
# 0.25 on every layer, run R8 left 106,006 violations after the first pass of
# detailed routing, 53% of them on M2; at these shares M2 carries 30% less
# global-route wire, and 20 passes leave no overflow (run G1, plan e1).
set route_adjustments  {M2 0.45 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set route_passes       20

# ---------------------------------------------------------------- placement
set place_density      0.62
# Free sites that the legalizer keeps on each side of a cell, for pin access
# on M1 and M2. The global placer does not read them. Run R9's last routing
# violations stood where the cells fill 61 to 65% of the rows; with one site,
# the global route of run R8's placement leaves no overflow after 20 passes
# and setup reads -143.4 ps against -175.0 ps without (run F4, plan Q15).
set legalizer_padding  1
set slvt_passes        6
set slvt_share         0.30
set scan_chain_count   8
set scan_pclk_chain    7
