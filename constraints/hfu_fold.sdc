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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# DRIVERS AND LOADS
# Timing models are written without drivers, so that the clock port's
# driving cell does not count into every arc of the model.
set data_inputs [all_inputs -no_clocks]
if {![info exists ::env(TIMING_MODEL_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# CONTROL, FLITS AND REQUEST READY FROM THE TOP
# These inputs come from top registers in the channel under this partition:
# 300 ps covers their clock-to-output and up to 150 um of wire. The minimum
# is a scan flop's clock-to-output at the fast corner.
set returns [get_ports return_*]
set top_inputs {}
foreach port $data_inputs {
  if {![string match return_* [get_full_name $port]]} {
    lappend top_inputs $port
  }
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 300 $top_inputs
set_input_delay {*}$outside -min 25 $top_inputs

# BANK RETURNS
# Each bank's return register drives its pins directly, 180 ps after the
# clock, and the wire across the die gets 449 ps. The return register here
# keeps 250 ps for its port buffer, setup and the hold delay in front of it.
# Its hold check counts from the 25 ps minimum and its register is clocked at
# the end of the longest tree. With 150 ps its setup and hold slacks at SS
# summed to -0.5 to 4.4 ps, and repair could add no delay.
set_input_delay {*}$outside -max [expr {$period - 30 - 250}] $returns
set_input_delay {*}$outside -min 25 $returns

# REQUESTS
# Every output leaves a register. A request goes through the top's
# coordinate mapper, so the partition keeps only 180 ps for the scan flop,
# the inverter behind its QN and the port buffer.
set requests {}
foreach port [all_outputs] {
  if {[string match *_request_* [get_full_name $port]]} {
    lappend requests $port
  }
}
set_output_delay {*}$outside -max [expr {$period - 30 - 180}] $requests
set_output_delay {*}$outside -min 0 $requests

# FLITS, CREDITS, DRAIN AND STATUS
# These land in top registers that sit in the margin beside the pins, behind
# at most one gate, so the partition keeps 400 ps to bring them from the
# SRAM side of the strip to its edge.
set registered_outputs {}
foreach port [all_outputs] {
  if {![string match *_request_* [get_full_name $port]]} {
    lappend registered_outputs $port
  }
}
set_output_delay {*}$outside -max [expr {$period - 30 - 400}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs
