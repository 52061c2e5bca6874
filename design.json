{
 "top": "harissa_idec",
 "files": [
  "rtl/harissa_pkg.sv",
  "rtl/above_ctx_arbiter.sv",
  "rtl/alpha_gradient_loop.sv",
  "rtl/alpha_unfilter.sv",
  "rtl/async_fifo.sv",
  "rtl/bin_decoder.sv",
  "rtl/bmode_prob_rom.sv",
  "rtl/carry_save_tree.sv",
  "rtl/clock_gate.sv",
  "rtl/coef_fifo.sv",
  "rtl/coef_prob_rom.sv",
  "rtl/coef_update_prob_rom.sv",
  "rtl/dequantiser.sv",
  "rtl/edge_filter.sv",
  "rtl/filter_sequencer.sv",
  "rtl/frame_header_parser.sv",
  "rtl/idct_multiply.sv",
  "rtl/input_parser.sv",
  "rtl/line_buffer_pair.sv",
  "rtl/loop_filter.sv",
  "rtl/mode_fifo.sv",
  "rtl/mode_parser.sv",
  "rtl/mode_tree_rom.sv",
  "rtl/output_packer.sv",
  "rtl/packet_decoder.sv",
  "rtl/partition_bool_decoder.sv",
  "rtl/partition_fetch.sv",
  "rtl/pix_egress.sv",
  "rtl/quant_rom.sv",
  "rtl/reconstruction.sv",
  "rtl/request_merge.sv",
  "rtl/reset_handshake.sv",
  "rtl/sram_128x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_64x256.sv",
  "rtl/stream_if.sv",
  "rtl/stream_ingress.sv",
  "rtl/subblock_predictor.sv",
  "rtl/sync_2ff.sv",
  "rtl/tile_store.sv",
  "rtl/token_byte_buffer.sv",
  "rtl/token_decoder.sv",
  "rtl/transform.sv",
  "rtl/transform_row.sv",
  "rtl/harissa_idec.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "clk_fabric",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fabric_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "harissa_idec_tb",
  "files": [
   "rtl/macro_models/fakeram7_128x64.sv",
   "rtl/macro_models/fakeram7_256x32.sv",
   "rtl/macro_models/fakeram_256x128.sv",
   "rtl/macro_models/fakeram_256x64.sv",
   "rtl/macro_models/fakeram7_64x256.sv",
   "tb/cells/ICGx1_ASAP7_75t_R.sv",
   "tb/harissa_idec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tb/vectors"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=mode_bins",
   "+test=modes",
   "+test=partitions,token_rate",
   "+test=wide,tall",
   "+test=alpha_methods,bin_rate",
   "+test=alpha_recovery",
   "+test=header_errors,first_warning,one_byte",
   "+test=core_reset,short_core_reset",
   "+test=fabric_reset",
   "+test=late_answer,token_requests",
   "+test=backpressure,config_ahead"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/vp8_decoder.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram7_256x32",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.mk",
  "sdc": [
   "flow/harissa_idec.func.sdc"
  ]
 },
 "goal": {
  "figure": "mb_cycles_x_lanes",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "VP8 Data Format and Decoding Guide",
   "WebP Container Specification",
   "An Analysis of VP8"
  ]
 }
}