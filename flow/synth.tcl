yosys -import
set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/$::env(LEVEL).tcl
set out $::env(STAGE_DIR)

# LIBRARIES
set ss_libs [stdcell_libs SS]
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -lib $lib
}

# READ
set slang_args [list --top $top --ignore-assertions --threads $threads]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
foreach module $blackbox_modules {
  if {[llength [tee -q -s result.string select -list =A:blackbox =$module %i]] == 0} {
    blackbox $module
  }
}

# GENERIC SYNTHESIS
# The coarse adder and ALU cells go to fine gates without ABC here, because
# the mapping below times them better than the platform's full-adder map.
synth -top $top -flatten -noabc
opt -purge

# CLOCK GATES
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# FLIP-FLOPS
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints_file $out/abc.constr
set handle [open $constraints_file w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraints_file -D $abc_target_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
check -assert -mapped

# SYNCHRONISER FLOPS
# Their flops are kept out of the scan chains, so their names go to the scan stage.
set handle [open $out/synchroniser_flops.txt w]
foreach cell [tee -q -s result.string select -list a:src=*/hfu_sync.sv:* a:src=*/hfu_reset_sync.sv:* %u t:DFF* %i] {
  puts $handle [string trimleft [string range $cell [expr {[string first / $cell] + 1}] end] \\]
}
close $handle

# REPORTS
set stat_args {}
foreach lib [concat $ss_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out/stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v

# PARTITION INSTANCES
# A blackbox instance keeps every elaborated parameter, which OpenROAD's
# reader refuses. The partitions are built with their defaults, so the
# parameter lists are dropped.
if {$blackbox_modules != {}} {
  set handle [open $out/netlist.v]
  set text [read $handle]
  close $handle
  foreach module $blackbox_modules {
    regsub -all "\n  $module #\\(.*?\n  \\) " $text "\n  $module " text
  }
  set handle [open $out/netlist.v w]
  puts -nonewline $handle $text
  close $handle
}
