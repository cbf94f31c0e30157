source /opt/signoff/sdc.tcl
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set period [dict get {func 909 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Functional mode holds scan_en and test_mode low. Shift mode holds both high,
# so that the chains shift and the resets bypass their synchronisers.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM Liberty is a typical view only, so its delays get 10% each way.
foreach sram {fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set clock_ports [get_ports {clk pclk}]
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# SPREAD STREAMS
set_input_delay {*}$core_outside -max 410 [get_ports {spread_valid* spread_coord* spread_value*}]
set_input_delay {*}$core_outside -min 0 [get_ports {spread_valid* spread_coord* spread_value*}]
set_output_delay {*}$core_outside -max 410 [get_ports spread_ready*]
set_output_delay {*}$core_outside -min 0 [get_ports spread_ready*]

# NETWORK
set_input_delay {*}$core_outside -max 480 [get_ports {noc_in_valid noc_in_flit* noc_out_credit_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {noc_in_valid noc_in_flit* noc_out_credit_*}]
set_output_delay {*}$core_outside -max 480 [get_ports {noc_out_valid noc_out_flit* noc_in_credit_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {noc_out_valid noc_out_flit* noc_in_credit_*}]

# DRAIN
set_input_delay {*}$core_outside -max 430 [get_ports drain_ready]
set_input_delay {*}$core_outside -min 0 [get_ports drain_ready]
set_output_delay {*}$core_outside -max 430 [get_ports {drain_valid drain_data* drain_addr*}]
set_output_delay {*}$core_outside -min 0 [get_ports {drain_valid drain_data* drain_addr*}]

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN
# The chains shift on clk at 10 ns. In func mode scan_in only reaches SI
# pins that scan_en deselects, and scan_out repeats the last flop of each
# chain, so neither carries a function there.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_outside -max 4000 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
if {$mode == "shift"} {
  set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

  # Chain 7 ends on the pclk flops behind the lockup latch, so its output
  # counts from pclk while the chains shift.
  set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set pclk_scan_outputs [get_ports {scan_out[7]}]
  set_output_delay {*}$core_outside -max 4000 $clk_scan_outputs
  set_output_delay {*}$core_outside -min 0 $clk_scan_outputs
  set_output_delay {*}$apb_outside -max 4000 $pclk_scan_outputs
  set_output_delay {*}$apb_outside -min 0 $pclk_scan_outputs
} else {
  set_output_delay {*}$core_outside -max 4000 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
  set_false_path -from $scan_inputs
  set_false_path -to $scan_outputs
}

# RESETS
# rst_n and presetn are asynchronous to both clocks and enter through two-flop
# synchronisers, so they keep a bound instead of a port budget.
set resets [get_ports {rst_n presetn}]
set_max_delay 900 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

if {$mode == "shift"} {
  # In shift mode presetn bypasses its synchroniser and forces the APB
  # outputs low through gates alone. The APB bus is idle while the chains
  # shift, so that path carries no transfer and has no budget.
  set_false_path -from $resets -to $apb_outputs
}

# CLOCK DOMAIN CROSSINGS
# clk and pclk are asynchronous in mode func. The control and status toggles
# cross through synchronisers and the descriptors are held stable while
# sampled, so the crossings keep a 900 ps bound on the data path and no hold
# check.
#
# The command toggle passes three clk stages and the reset link's request
# two, so that an APB reset's request is seen no later than the toggle's
# clear that the same pclk edge launched. That order holds only while the two
# reach their first stages within well under one clk cycle of each other, so
# both paths are held to half a clk period. The status toggle and the core's
# request towards pclk keep the 900 ps bound against a pclk cycle of 10 ns.
set_max_delay 900 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 450 -ignore_clock_latency -from [get_clocks pclk] \
  -to [get_cells {u_core_control.u_link.u_request_sync.first_stage* u_core_control.u_command_sync.first_stage*}]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In mode shift pclk must be driven in phase with clk from one source, so the
# two are timed as one clock there and chain 7's step from the last clk flop
# through the lockup latch into the first pclk flop gets setup and hold
# checks. No chain steps from pclk to clk, and every register shifts, so the
# pclk to clk paths keep their functional bound.
if {$mode == "func"} {
  set_max_delay 900 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
