// Four-state power-up check: no control output of the stream units is unknown after reset
`timescale 1ps/1ps

module tb_stream_power_up;
  import harissa_pkg::*;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #625 clk_core = ~clk_core;
  always #1000 clk_fabric = ~clk_fabric;

  // stream interface with input offered from the start
  logic         cmp_tready;
  logic         alpha_tready;
  logic [127:0] pix_tdata;
  logic [15:0]  pix_tkeep;
  logic [3:0]   pix_tuser;
  logic         pix_tlast;
  logic         pix_tvalid;
  logic         rst;
  logic         reset_by_core;
  logic         reset_by_fabric;
  logic         cmp_valid;
  logic [63:0]  cmp_data;
  logic [7:0]   cmp_keep;
  logic         cmp_last;
  logic         alpha_valid;
  logic [31:0]  alpha_data;
  logic         alpha_last;
  logic         pix_ready;

  stream_if u_stream_if (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (1'b0),
    .s_axis_cmp_tdata    (64'd0),
    .s_axis_cmp_tkeep    (8'hff),
    .s_axis_cmp_tlast    (1'b0),
    .s_axis_cmp_tvalid   (1'b1),
    .s_axis_cmp_tready   (cmp_tready),
    .s_axis_alpha_tdata  (32'd0),
    .s_axis_alpha_tkeep  (4'hf),
    .s_axis_alpha_tlast  (1'b0),
    .s_axis_alpha_tvalid (1'b1),
    .s_axis_alpha_tready (alpha_tready),
    .m_axis_pix_tdata    (pix_tdata),
    .m_axis_pix_tkeep    (pix_tkeep),
    .m_axis_pix_tuser    (pix_tuser),
    .m_axis_pix_tlast    (pix_tlast),
    .m_axis_pix_tvalid   (pix_tvalid),
    .m_axis_pix_tready   (1'b1),
    .rst                 (rst),
    .reset_by_core       (reset_by_core),
    .reset_by_fabric     (reset_by_fabric),
    .cmp_valid           (cmp_valid),
    .cmp_ready           (1'b1),
    .cmp_data            (cmp_data),
    .cmp_keep            (cmp_keep),
    .cmp_last            (cmp_last),
    .alpha_valid         (alpha_valid),
    .alpha_ready         (1'b0),
    .alpha_data          (alpha_data),
    .alpha_last          (alpha_last),
    .pix_valid           (1'b0),
    .pix_ready           (pix_ready),
    .pix_data            (128'd0),
    .pix_keep            (16'd0),
    .pix_user            (4'd0),
    .pix_last            (1'b0)
  );

  // packer and alpha unfilter on the core reset, with idle inputs
  frame_cfg_t           cfg;
  emit_t                emit;
  logic                 emit_ready;
  logic                 frame_done;
  logic                 alpha_mb_ready;
  logic                 req_ready;
  logic                 query_ready;
  logic                 packer_ts_req;
  logic [5:0]           packer_ts_addr;
  logic                 buf_free;
  logic                 strip_free;
  logic                 alpha_free;
  logic                 packer_valid;
  logic [127:0]         packer_data;
  logic [15:0]          packer_keep;
  logic [3:0]           packer_user;
  logic                 packer_last;
  logic                 unfilter_ready;
  logic                 unfilter_ts_req;
  logic                 unfilter_ts_we;
  logic [5:0]           unfilter_ts_addr;
  logic [255:0]         unfilter_ts_wdata;
  logic                 alpha_mb_valid;
  logic                 alpha_mb_buffer;
  logic [MB_X_BITS-1:0] alpha_mb_x;
  logic [MB_Y_BITS-1:0] alpha_mb_y;
  logic                 alpha_done;
  logic                 alpha_error;

  output_packer u_output_packer (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .frame_start     (1'b0),
    .hdr_error_valid (1'b0),
    .hdr_error_code  (8'd0),
    .warning         (1'b0),
    .first_warning   (1'b0),
    .unknown_packets (8'd0),
    .frame_done      (frame_done),
    .emit_valid      (1'b0),
    .emit_ready      (emit_ready),
    .emit            (emit),
    .alpha_mb_valid  (1'b0),
    .alpha_mb_ready  (alpha_mb_ready),
    .alpha_mb_buffer (1'b0),
    .alpha_mb_x      ('0),
    .alpha_mb_y      ('0),
    .alpha_done      (1'b0),
    .alpha_error     (1'b0),
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_tag         (8'd0),
    .req_length      (8'd0),
    .req_frame       (8'd0),
    .req_offset      (32'd0),
    .query_valid     (1'b0),
    .query_ready     (query_ready),
    .reset_by_core   (reset_by_core),
    .reset_by_fabric (reset_by_fabric),
    .tile_req          (packer_ts_req),
    .tile_gnt          (1'b1),
    .tile_addr         (packer_ts_addr),
    .tile_rdata        (256'd0),
    .buf_free        (buf_free),
    .strip_free      (strip_free),
    .alpha_free      (alpha_free),
    .pix_valid       (packer_valid),
    .pix_ready       (1'b0),
    .pix_data        (packer_data),
    .pix_keep        (packer_keep),
    .pix_user        (packer_user),
    .pix_last        (packer_last)
  );

  alpha_unfilter u_alpha_unfilter (
    .clk             (clk_core),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .cfg_valid       (1'b0),
    .frame_start     (1'b0),
    .hdr_error_valid (1'b0),
    .alpha_valid     (1'b0),
    .alpha_ready     (unfilter_ready),
    .alpha_data      (32'd0),
    .alpha_last      (1'b0),
    .tile_req          (unfilter_ts_req),
    .tile_gnt          (1'b1),
    .tile_we           (unfilter_ts_we),
    .tile_addr         (unfilter_ts_addr),
    .tile_wdata        (unfilter_ts_wdata),
    .alpha_free      (1'b0),
    .alpha_mb_valid  (alpha_mb_valid),
    .alpha_mb_ready  (1'b0),
    .alpha_mb_buffer (alpha_mb_buffer),
    .alpha_mb_x      (alpha_mb_x),
    .alpha_mb_y      (alpha_mb_y),
    .alpha_done      (alpha_done),
    .alpha_error     (alpha_error)
  );

  initial begin
    logic [45:0] controls;
    cfg = '0;
    emit = '0;
    #40000;
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    #200000;
    controls = {cmp_tready, alpha_tready, pix_tvalid, pix_tlast, pix_tuser, pix_tkeep, rst, reset_by_core,
                reset_by_fabric, cmp_valid, alpha_valid, pix_ready, emit_ready, frame_done, alpha_mb_ready,
                req_ready, query_ready, packer_ts_req, buf_free, strip_free, alpha_free, packer_valid, packer_last,
                unfilter_ready, unfilter_ts_req, alpha_mb_valid, alpha_done, alpha_error};
    if ((^controls) === 1'bx)
      $display("FAIL tb_stream_power_up (control outputs %b)", controls);
    else if ({pix_tlast, pix_tuser, pix_tkeep} !== 21'd0)
      $display("FAIL tb_stream_power_up (pixel tlast, tuser, tkeep %b before any beat)", {pix_tlast, pix_tuser, pix_tkeep});
    else
      $display("PASS tb_stream_power_up");
    $finish;
  end

endmodule
