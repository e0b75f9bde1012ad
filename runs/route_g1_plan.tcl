# ============================================================================
# route_g1_plan.tcl : one plan of run G1, a fresh global route of a repaired
# database with given layer adjustments and passes
# ============================================================================
# Environment: EXP_DB (database), EXP_OUT (folder), EXP_ADJ (layer and share
# pairs), EXP_ITER (passes over the overflow), MRT_PLATFORM_DIR, MRT_THREADS.
# Run as: openroad -no_init -no_splash -exit runs/route_g1_plan.tcl

source [file join [file dirname [info script]] .. flow mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
source [file join $design_root flow lib util.tcl]
set_thread_count $thread_count
set out $::env(EXP_OUT)
file mkdir $out
set report_dir $out
suppress_message STA 1212
read_technology
read_scene_libraries $corner_names
read_db $::env(EXP_DB)
set ::clock_tree_built 1
read_modes [dict create func $sdc_files shift [list [file join $design_root constraints mrt_shift.sdc]]]
set_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer share} $::env(EXP_ADJ) {
  set_global_routing_layer_adjustment $layer $share
}
set start [clock seconds]
global_route -congestion_iterations $::env(EXP_ITER) -allow_congestion \
  -congestion_report_file $out/congestion.rpt -verbose
puts "plan: global route [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
write_scene_slacks plan
write_guides $out/route.guide
write_db $out/5_1_grt.odb
