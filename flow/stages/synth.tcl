# ============================================================================
# synth.tcl : Yosys synthesis of mrt to ASAP7 cells
# ============================================================================

yosys -import
source [file join [file dirname [info script]] .. mrt setup.tcl]
source [file join $design_root flow lib libraries.tcl]
file mkdir $build_dir $report_dir

set cell_libs  [stdcell_libs $synth_corner $vt_flavors]
set flop_lib   [lindex [stdcell_libs $synth_corner L SEQ] 0]
set macro_libs [macro_libs]
set dont_use   [concat {*}[lmap pattern $dont_use_cells {list -dont_use $pattern}]]

# ---------------------------------------------------------------- read
read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set slang_args [list -D SYNTHESIS --keep-hierarchy --top $design_name]
foreach macro $macro_masters {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# ---------------------------------------------------------------- clock gates
# The wrapper's latch and AND are replaced whole by the ICG, so that no loose
# latch reaches the mapper. The frontend gives each instance its own module
# (mrt_clock_gate$PATH), hence the rename to the map's name first.
set gate_count [llength [tee -q -s result.string select -list t:mrt_clock_gate*]]
chtype -set mrt_clock_gate t:mrt_clock_gate*
techmap -map [file join $design_root flow mrt clock_gate_map.v] t:mrt_clock_gate
hierarchy -check -top $design_name
puts "clock gates mapped: $gate_count"

# ---------------------------------------------------------------- generic synthesis
synth -top $design_name -flatten -run :fine
synth -top $design_name -flatten -noabc -run fine:check
chformal -remove
delete t:\$print

# ---------------------------------------------------------------- register names
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

if {[llength [tee -q -s result.string select -list t:\$_DLATCH*]] > 0} {
  error "latches left outside the clock-gate wrapper"
}

# ---------------------------------------------------------------- flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# ---------------------------------------------------------------- logic
setundef -zero
# The script balances deep and-or chains for delay before mapping, which the
# default mapping leaves in place.
set abc_script [file join $design_root flow mrt abc_speed.script]
set constraints [file join $build_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
abc -script $abc_script -constr $constraints \
  {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]] {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ---------------------------------------------------------------- checks
tee -o [file join $report_dir synth_check.txt] check -assert -mapped
tee -o [file join $report_dir synth_stat.txt] stat {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]

# Only the first two stages of each reset synchronizer may keep an
# asynchronous reset, because no ASAP7 scan flop has one.
set async_flops [tee -q -s result.string select -list t:$sync_flop_cell]
set stray_flops [lsearch -all -inline -not $async_flops *reset_sync*]
if {[llength $async_flops] != 4 || [llength $stray_flops] > 0} {
  error "asynchronous flops outside the reset synchronizers: $async_flops"
}
set scan_less [llength [tee -q -s result.string select -list t:DFFHQx* t:DFFLQ*]]
if {$scan_less > 0} {
  error "$scan_less flops without a scan twin"
}
set icg_count [llength [tee -q -s result.string select -list t:$clock_gate_cell]]
if {$icg_count != $gate_count} {
  error "$icg_count ICG cells for $gate_count clock-gate wrappers"
}

set cell_count  [llength [tee -q -s result.string select -list t:*]]
set flop_count  [llength [tee -q -s result.string select -list t:DFFHQN*]]
set macro_count [llength [tee -q -s result.string select -list {*}[lmap macro $macro_masters {list t:$macro}]]]
set channel [open [file join $report_dir synth_count.txt] w]
puts $channel [format "%-28s %8d" "cells" $cell_count]
puts $channel [format "%-28s %8d" "flops with a scan twin" $flop_count]
puts $channel [format "%-28s %8d" "reset synchronizer flops" [llength $async_flops]]
puts $channel [format "%-28s %8d" "clock gates" $icg_count]
puts $channel [format "%-28s %8d" "macros" $macro_count]
close $channel
puts [exec cat [file join $report_dir synth_count.txt]]

# ---------------------------------------------------------------- write
write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
