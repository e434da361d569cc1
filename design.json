{
 "top": "fdl_unit",
 "files": [
  "rtl/fdl_bcast_pipe.v",
  "rtl/fdl_clock_gate.v",
  "rtl/fdl_coef_stage.v",
  "rtl/fdl_config.v",
  "rtl/fdl_ingress.v",
  "rtl/fdl_interp.v",
  "rtl/fdl_lane.v",
  "rtl/fdl_output.v",
  "rtl/fdl_regfile_128x64.v",
  "rtl/fdl_reset_sync.v",
  "rtl/fdl_ring_buffer.v",
  "rtl/fdl_sample_buffer.v",
  "rtl/fdl_sequencer.v",
  "rtl/fdl_sram_256x128.v",
  "rtl/fdl_sram_256x256.v",
  "rtl/fdl_state_store.v",
  "rtl/fdl_unit.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fdl_unit_tb",
  "files": [
   "tb/fdl_model.sv",
   "tb/fdl_stimulus.sv",
   "tb/fdl_unit_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset +pulse=1",
   "+test=reset +pulse=2",
   "+test=reset +pulse=5",
   "+test=sparse",
   "+test=bcast_reset",
   "+test=config",
   "+test=backpressure",
   "+test=extremes",
   "+test=stream"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/fdl_model.sv",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
