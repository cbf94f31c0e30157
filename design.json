{
 "top": "roslyn_hfu",
 "files": [
  "rtl/hfu_pkg.sv",
  "rtl/hfu_apb.sv",
  "rtl/hfu_bank.sv",
  "rtl/hfu_bank_adder.sv",
  "rtl/hfu_bank_arbiter.sv",
  "rtl/hfu_bank_queue.sv",
  "rtl/hfu_bank_sram.sv",
  "rtl/hfu_clock_gate.sv",
  "rtl/hfu_core_control.sv",
  "rtl/hfu_credit_counter.sv",
  "rtl/hfu_drain_port.sv",
  "rtl/hfu_event_counter.sv",
  "rtl/hfu_fold.sv",
  "rtl/hfu_fold_control.sv",
  "rtl/hfu_fold_drain.sv",
  "rtl/hfu_fold_receive.sv",
  "rtl/hfu_fold_receive_credit.sv",
  "rtl/hfu_fold_receive_slots.sv",
  "rtl/hfu_fold_receive_unpack.sv",
  "rtl/hfu_fold_reorder.sv",
  "rtl/hfu_fold_send.sv",
  "rtl/hfu_fold_walker.sv",
  "rtl/hfu_network.sv",
  "rtl/hfu_request_mapper.sv",
  "rtl/hfu_reset_link.sv",
  "rtl/hfu_reset_sync.sv",
  "rtl/hfu_shell_index.sv",
  "rtl/hfu_spread_port.sv",
  "rtl/hfu_stage_sram.sv",
  "rtl/hfu_sync.sv",
  "rtl/hfu_wake.sv",
  "rtl/roslyn_hfu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "roslyn_hfu_tb",
  "files": [
   "tb/hfu_tb_pkg.sv",
   "tb/roslyn_hfu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stream",
   "+test=same_address",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=saturation",
   "+test=errors",
   "+test=drain_stall,drain_hold",
   "+test=skew",
   "+test=two_folds",
   "+test=descriptors",
   "+test=command_race"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/hfu_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "hfu_bank",
  "hfu_fold"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/common.tcl",
  "sdc": [
   "constraints/roslyn_hfu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fold_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Energy Efficient Coarse-Grain Reconfigurable Array for Accelerating Digital Signal Processing"
  ]
 }
}