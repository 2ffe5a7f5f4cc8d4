{
 "top": "ilkn_lane",
 "files": [
  "rtl/clock_buffer.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_cell.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_divider.sv",
  "rtl/lane_clocking.sv",
  "rtl/lane_control.sv",
  "rtl/lane_input.sv",
  "rtl/lane_scrambler.sv",
  "rtl/metaframe_crc32.sv",
  "rtl/framing_layer.sv",
  "rtl/transcoder.sv",
  "rtl/rs_encoder.sv",
  "rtl/codeword_framer.sv",
  "rtl/pma_gearbox.sv",
  "rtl/ilkn_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  }
 ],
 "reset": {
  "port": "lane_rst",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "ilkn_lane_tb",
  "files": [
   "tb/lane_stream_pkg.sv",
   "tb/ilkn_lane_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=steady +lane=0",
   "+test=marker +lane=1",
   "+test=control +lane=2",
   "+test=align +lane=3",
   "+test=reset +lane=1",
   "+test=diag +lane=2",
   "+test=buffer +lane=3",
   "+test=startup +lane=2",
   "+test=scan +lane=1"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ilkn_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/ilkn_lane/config.mk",
  "sdc": [
   "constraints/ilkn_lane.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_lane_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
