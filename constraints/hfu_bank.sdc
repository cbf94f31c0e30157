source /opt/signoff/sdc.tcl
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period [dict get {func 909 shift 10000} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is held by case analysis: 0 for functional paths, 1 while the chains shift.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM Liberty is a typical view only, so its delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
# Timing models are written without drivers, so that the clock port's
# driving cell does not count into every arc of the model.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# REQUESTS AND CONTROL FROM THE TOP
# Every input comes from a top register in the channel beside this
# partition: 300 ps covers its clock-to-output and up to 150 um of wire. The
# minimum is a scan flop's clock-to-output at the fast corner.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 25 $data_inputs

# RETURNS, CREDITS AND STATUS
# Every output leaves a register. The partition keeps 180 ps for the scan
# flop, the inverter behind its QN and the port buffer, and the rest of the
# cycle goes to the wire and the receiving register, which for the returns is
# the fold partition's across the die.
set_output_delay {*}$outside -max [expr {$period - 30 - 180}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN PORTS
# In func mode scan_out only repeats the last flop of each segment into SI
# pins that scan_en deselects, so those paths carry no function.
if {$mode == "func"} {
  set_false_path -to [get_ports scan_out*]
}

# In shift mode a chain end can lie anywhere in the partition, and the next
# segment's scan_in takes 300 ps of the 10 ns, so scan_out keeps 1 ns inside.
if {$mode == "shift"} {
  set_output_delay {*}$outside -max [expr {$period - 1000}] [get_ports scan_out*]
}
