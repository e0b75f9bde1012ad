# ============================================================================
# mrt_func.sdc : functional mode constraints of mrt
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set clk_period  941
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional use holds scan_en low, so every flop captures its D input and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin:
# 10% on the clock-to-read-data arc and 10% on the setup and hold checks of
# their inputs. The STA scales a setup check by the late factor and a hold
# check by the early one, so both check factors are 1.10: 0.90 on the early
# side would shorten the hold check from 50 to 45 ps.
# An empty list would derate every cell, so a missing Liberty stops here.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
if {[llength $sram_cells] < 2} {
    error "mrt_func.sdc: no Liberty for the SRAM macros"
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ---------------------------------------------------------------------------
# Core ports on clk
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Receive parser, west
set_input_delay  {*}$core_outside -max 380 [get_ports {rx_valid rx_desc*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {rx_valid rx_desc*}]
set_output_delay {*}$core_outside -max 380 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0   [get_ports rx_ready]

# Path feedback, west
set_input_delay  {*}$core_outside -max 450 [get_ports {fb_valid fb_data*}]
set_input_delay  {*}$core_outside -min 0   [get_ports {fb_valid fb_data*}]
set_output_delay {*}$core_outside -max 450 [get_ports fb_ready]
set_output_delay {*}$core_outside -min 0   [get_ports fb_ready]

# Ack generator, north
set_input_delay  {*}$core_outside -max 470 [get_ports ack_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports ack_ready]
set_output_delay {*}$core_outside -max 470 [get_ports {ack_valid ack_event*}]
set_output_delay {*}$core_outside -min 0   [get_ports {ack_valid ack_event*}]

# Transmit scheduler, east
set_input_delay  {*}$core_outside -max 420 [get_ports {tx_req_valid tx_req[*] tx_grant_ready}]
set_input_delay  {*}$core_outside -min 0   [get_ports {tx_req_valid tx_req[*] tx_grant_ready}]
set_output_delay {*}$core_outside -max 420 [get_ports {tx_req_ready tx_grant_valid tx_grant[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {tx_req_ready tx_grant_valid tx_grant[*]}]

# Scan chains 0 to 6 keep the share of the period that the tester gives them
# in shift (4 ns of 10 ns), so their ends stay timed at the core clock.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_delay [expr {0.4 * $clk_period}]
set_input_delay  {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_outside -min 0                $core_scan_in
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0                $core_scan_out

# ---------------------------------------------------------------------------
# APB ports on pclk
# ---------------------------------------------------------------------------

# Scan chain 7 runs on pclk and takes the APB budget, the same 40% share.
set apb_outside [at_mean_arrival pclk]
set apb_inputs  [get_ports {psel penable pwrite paddr* pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ---------------------------------------------------------------------------
# APB crossings between pclk and clk
# ---------------------------------------------------------------------------

# Each crossing below is bounded to one functional core period in every mode,
# in place of a setup check, and has no hold check, because the clocks are
# asynchronous. The bound lets it settle before the second synchronizer
# stage samples it.
set crossing_delay 941

# Request level into the core's synchronizer
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks pclk] -to [get_pins *regs?request_sync?first_stage*/D]
# Request level, no hold check across the asynchronous clocks
set_false_path -hold \
    -from [get_clocks pclk] -to [get_pins *regs?request_sync?first_stage*/D]

# Address, write data and direction, held by the bridge while the request
# is high and taken by the core after the synchronized request rises
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks pclk] -to [get_pins *regs?access_*/D]
# Held request words, no hold check across the asynchronous clocks
set_false_path -hold \
    -from [get_clocks pclk] -to [get_pins *regs?access_*/D]

# Acknowledge level into the bridge's synchronizer
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks clk] -to [get_pins *apb_bridge?acknowledge_sync?first_stage*/D]
# Acknowledge level, no hold check across the asynchronous clocks
set_false_path -hold \
    -from [get_clocks clk] -to [get_pins *apb_bridge?acknowledge_sync?first_stage*/D]

# core_ready into the bridge's synchronizer
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks clk] -to [get_pins *apb_bridge?core_ready_sync?first_stage*/D]
# core_ready, no hold check across the asynchronous clocks
set_false_path -hold \
    -from [get_clocks clk] -to [get_pins *apb_bridge?core_ready_sync?first_stage*/D]

# Read data and error, held by the core while the acknowledge is high and
# taken by the bridge after the synchronized acknowledge rises. These flops
# drive the ports and may carry the port names.
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_clocks clk] -to [get_pins {*prdata*/D *pslverr*/D}]
# Held response words, no hold check across the asynchronous clocks
set_false_path -hold \
    -from [get_clocks clk] -to [get_pins {*prdata*/D *pslverr*/D}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Both resets get a zero input delay only so that every input counts as
# constrained. The bounds below replace their timing.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n reaches only the two asynchronous flops of the core reset synchronizer,
# and its release must reach them within a functional core period
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_ports rst_n] -to [get_cells *core_reset_sync?asserted*]
# rst_n is asynchronous to both clocks, so it has no hold check
set_false_path -hold \
    -from [get_ports rst_n] -to [get_cells *core_reset_sync?asserted*]

# presetn reaches only the two asynchronous flops of the APB reset synchronizer
set_max_delay $crossing_delay -ignore_clock_latency \
    -from [get_ports presetn] -to [get_cells *apb_reset_sync?asserted*]
# presetn is asynchronous to both clocks, so it has no hold check
set_false_path -hold \
    -from [get_ports presetn] -to [get_cells *apb_reset_sync?asserted*]
