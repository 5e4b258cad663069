{
 "top": "sbc",
 "files": [
  "rtl/sbc_alloc.v",
  "rtl/sbc_alloc_frame.v",
  "rtl/sbc_alloc_status.v",
  "rtl/sbc_capture.v",
  "rtl/sbc_clock_gate.v",
  "rtl/sbc_clock_mux.v",
  "rtl/sbc_clocks.v",
  "rtl/sbc_clocks_delay.v",
  "rtl/sbc_history.v",
  "rtl/sbc_leaf_gate.v",
  "rtl/sbc_packer.v",
  "rtl/sbc_quant.v",
  "rtl/sbc_quant_lane.v",
  "rtl/sbc_ram_1p128x64.v",
  "rtl/sbc_ram_1p256x32.v",
  "rtl/sbc_ram_1p256x34.v",
  "rtl/sbc_ram_2p128x64.v",
  "rtl/sbc_regs.v",
  "rtl/sbc_scale.v",
  "rtl/sbc_stream.v",
  "rtl/sbc_sync.v",
  "rtl/sbc_transform.v",
  "rtl/sbc_transform_lane.v",
  "rtl/sbc_window.v",
  "rtl/sbc_window_unit.v",
  "rtl/sbc.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "link_clk",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "hclk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "sbc_tb",
  "files": [
   "tb/sbc_tb_model.sv",
   "tb/sbc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/prototype.hex",
   "tests/cases/workload_input.hex",
   "tests/cases/workload_map.hex",
   "tests/cases/workload_expected.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=sustained",
   "+test=overrun",
   "+test=gating",
   "+test=map_race",
   "+test=swap",
   "+test=backpressure",
   "+test=core_reset",
   "+test=link_reset",
   "+test=ahb_reset",
   "+test=first_access",
   "+test=reset_phase"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/sbc_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeram7_256x34"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bank_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "An Overview of the Coherent Acoustics Coding System",
   "DTS Coherent Acoustics encoder (project page)",
   "DTS stream format overview"
  ]
 }
}