{
 "top": "ilkn_tx",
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
  "rtl/ilkn_lane.sv",
  "rtl/fakeregfile_128x64.v",
  "rtl/queue_sram.sv",
  "rtl/burst_crc24.sv",
  "rtl/client_ingress.sv",
  "rtl/packet_queue.sv",
  "rtl/burst_scheduler.sv",
  "rtl/burst_framer.sv",
  "rtl/striper.sv",
  "rtl/packet_path.sv",
  "rtl/top_clocking.sv",
  "rtl/reset_sequencer.sv",
  "rtl/control_registers.sv",
  "rtl/pass_rank.sv",
  "rtl/lane_ports.sv",
  "rtl/ilkn_tx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "pass_clk",
   "period_ns": 1.6,
   "target_ns": 1.6
  },
  {
   "port": "scan_clk",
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
   "port": "pass_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ilkn_tx_tb",
  "files": [
   "tb/lane_stream_pkg.sv",
   "tb/ilkn_tx_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=pass_reset",
   "+test=divider_phase",
   "+test=reset_pulse",
   "+test=mixed",
   "+test=xoff",
   "+test=registers",
   "+test=markers",
   "+test=scan"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/ilkn_model.py",
 "macros": [
  "fakeregfile_128x64",
  "ilkn_lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ilkn_tx/config.mk",
  "sdc": [
   "constraints/ilkn_tx.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_payload_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
