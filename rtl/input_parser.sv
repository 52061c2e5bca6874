// Input parser: compressed packets, frame header, frame tables and MB modes
//
// Packets are decoded and the open frame's data answers routed by tag. The
// first partition is pulled with tag 0 requests and decoded by one bool
// decoder, first by the frame header parser (probability writes, partition
// table, dequantisation and filter tables, then cfg_valid) and then by the
// mode parser, whose MB records wait in a small FIFO for the token decoder.
// Requests of the token decoder are merged with the parser's own.
module input_parser
  import harissa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // compressed words
  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic [63:0] cmp_data,
  input  logic [7:0]  cmp_keep,
  input  logic        cmp_last,

  // frame
  output logic        frame_start,
  input  logic        frame_done,
  output frame_cfg_t  cfg,
  output logic        cfg_valid,
  output logic        hdr_error_valid,
  output logic [7:0]  hdr_error_code,
  output logic [7:0]  unknown_packets,
  output logic        first_warning,

  // status query
  output logic        query_valid,
  input  logic        query_ready,

  // token partition answers
  output logic        tok_data_valid,
  input  logic        tok_data_ready,
  output logic [63:0] tok_data,
  output logic [7:0]  tok_data_keep,
  output logic        tok_data_last,
  output logic        tok_data_buffer,

  // token decoder requests
  input  logic        tok_req_valid,
  output logic        tok_req_ready,
  input  logic [31:0] tok_req_offset,
  input  logic [6:0]  tok_req_length,
  input  logic        tok_req_buffer,

  // merged requests
  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_tag,
  output logic [7:0]  req_length,
  output logic [7:0]  req_frame,
  output logic [31:0] req_offset,

  // coefficient probability writes
  output logic        prob_wr_valid,
  output logic [6:0]  prob_wr_addr,
  output logic [87:0] prob_wr_data,

  // frame tables
  output logic [7:0][31:0]            part_offset,
  output logic [7:0][31:0]            part_size,
  output dequant_t [3:0]              dequant,
  output filter_strength_t [3:0][1:0] fstrength,

  // MB modes
  output logic        mode_valid,
  input  logic        mode_ready,
  output mb_mode_t    mode,

  // above-context client, words 128 to 255
  output logic        actx_req,
  input  logic        actx_gnt,
  output logic        actx_we,
  output logic [7:0]  actx_addr,
  output logic [31:0] actx_wdata,
  input  logic [31:0] actx_rdata
);

  logic        gated_clk;
  logic        gate_enable;
  logic        cmp_ready_unit;
  logic        tok_req_ready_unit;
  logic        req_valid_unit;

  logic        frame_open;
  logic [31:0] frame_length;
  logic        alpha_on;
  logic [1:0]  alpha_method;

  logic        part_data_valid;
  logic [63:0] part_data;
  logic [7:0]  part_data_keep;
  logic        part_data_last;

  logic        part_req_valid;
  logic        part_req_ready;
  logic [31:0] part_req_offset;
  logic [6:0]  part_req_length;

  logic        fetch_header;
  logic [3:0]  header_length;
  logic        stream_start;
  logic [18:0] stream_length;
  logic        table_request;
  logic [31:0] table_offset;
  logic        header_valid;
  logic [79:0] header_bytes;
  logic        table_valid;
  logic [23:0] table_bytes;

  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_real;

  logic        bool_init;
  logic        bool_decode;
  logic [7:0]  bool_prob;
  logic        bool_ready;
  logic        bool_bin;
  logic        header_decode;
  logic [7:0]  header_prob;
  logic        mode_decode;
  logic [7:0]  mode_prob;

  logic [13:0]          width;
  logic [13:0]          height;
  logic [MB_X_BITS-1:0] mb_cols_m1;
  logic [MB_Y_BITS-1:0] mb_rows_m1;
  logic [1:0]           log2_parts;
  logic                 filter_simple;
  logic                 segment_update_map;
  logic [2:0][7:0]      segment_probs;
  logic                 skip_enabled;
  logic [7:0]           skip_prob;

  logic        cfg_valid_q;
  logic        modes_start;
  logic        record_valid;
  logic        record_ready;
  mb_mode_t    record;

  logic        header_stopped;
  logic        modes_done;
  logic        packet_busy;
  logic        fetch_busy;
  logic        header_busy;
  logic        mode_busy;

  // unit clock gate
  assign gate_enable = rst || cmp_valid || tok_req_valid || frame_done || req_valid || mode_valid
                    || packet_busy || fetch_busy || header_busy || mode_busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // no transfer is taken while the unit is in reset
  assign cmp_ready     = cmp_ready_unit && !rst;
  assign tok_req_ready = tok_req_ready_unit && !rst;
  assign req_valid     = req_valid_unit && !rst;

  packet_decoder u_packet_decoder (
    .clk             (gated_clk),
    .rst             (rst),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready_unit),
    .cmp_data        (cmp_data),
    .cmp_keep        (cmp_keep),
    .cmp_last        (cmp_last),
    .frame_done      (frame_done),
    .frame_start     (frame_start),
    .frame_open      (frame_open),
    .frame_number    (req_frame),
    .frame_length    (frame_length),
    .alpha_on        (alpha_on),
    .alpha_method    (alpha_method),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .unknown_packets (unknown_packets),
    .part_data_valid (part_data_valid),
    .part_data       (part_data),
    .part_data_keep  (part_data_keep),
    .part_data_last  (part_data_last),
    .tok_data_valid  (tok_data_valid),
    .tok_data_ready  (tok_data_ready),
    .tok_data        (tok_data),
    .tok_data_keep   (tok_data_keep),
    .tok_data_last   (tok_data_last),
    .tok_data_buffer (tok_data_buffer),
    .busy            (packet_busy)
  );

  request_merge u_request_merge (
    .clk             (gated_clk),
    .rst             (rst),
    .frame_open      (frame_open),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .part_req_valid  (part_req_valid),
    .part_req_ready  (part_req_ready),
    .part_req_offset (part_req_offset),
    .part_req_length (part_req_length),
    .tok_req_valid   (tok_req_valid),
    .tok_req_ready   (tok_req_ready_unit),
    .tok_req_offset  (tok_req_offset),
    .tok_req_length  (tok_req_length),
    .tok_req_buffer  (tok_req_buffer),
    .req_valid       (req_valid_unit),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_length      (req_length),
    .req_offset      (req_offset)
  );

  partition_fetch u_partition_fetch (
    .clk             (gated_clk),
    .rst             (rst),
    .frame_start     (frame_start),
    .fetch_header    (fetch_header),
    .header_length   (header_length),
    .stream_start    (stream_start),
    .stream_length   (stream_length),
    .table_request   (table_request),
    .table_offset    (table_offset),
    .halt            (header_stopped || modes_done),
    .req_valid       (part_req_valid),
    .req_ready       (part_req_ready),
    .req_offset      (part_req_offset),
    .req_length      (part_req_length),
    .part_data_valid (part_data_valid),
    .part_data       (part_data),
    .part_data_keep  (part_data_keep),
    .part_data_last  (part_data_last),
    .header_valid    (header_valid),
    .header_bytes    (header_bytes),
    .table_valid     (table_valid),
    .table_bytes     (table_bytes),
    .byte_valid      (byte_valid),
    .byte_ready      (byte_ready),
    .byte_data       (byte_data),
    .byte_real       (byte_real),
    .busy            (fetch_busy)
  );

  // the header owns the bool decoder until cfg_valid, the MB modes after it
  assign bool_decode = cfg_valid_q ? mode_decode : header_decode;
  assign bool_prob   = cfg_valid_q ? mode_prob : header_prob;

  partition_bool_decoder u_partition_bool_decoder (
    .clk        (gated_clk),
    .rst        (rst),
    .init       (bool_init),
    .byte_valid (byte_valid),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_real  (byte_real),
    .decode     (bool_decode),
    .prob       (bool_prob),
    .ready      (bool_ready),
    .bin        (bool_bin),
    .past_end   (first_warning)
  );

  frame_header_parser u_frame_header_parser (
    .clk                (gated_clk),
    .rst                (rst),
    .frame_start        (frame_start),
    .frame_length       (frame_length),
    .fetch_header       (fetch_header),
    .header_length      (header_length),
    .stream_start       (stream_start),
    .stream_length      (stream_length),
    .table_request      (table_request),
    .table_offset       (table_offset),
    .header_valid       (header_valid),
    .header_bytes       (header_bytes),
    .table_valid        (table_valid),
    .table_bytes        (table_bytes),
    .bool_init          (bool_init),
    .bool_decode        (header_decode),
    .bool_prob          (header_prob),
    .bool_ready         (bool_ready),
    .bool_bin           (bool_bin),
    .width              (width),
    .height             (height),
    .mb_cols_m1         (mb_cols_m1),
    .mb_rows_m1         (mb_rows_m1),
    .log2_parts         (log2_parts),
    .filter_simple      (filter_simple),
    .segment_update_map (segment_update_map),
    .segment_probs      (segment_probs),
    .skip_enabled       (skip_enabled),
    .skip_prob          (skip_prob),
    .prob_wr_valid      (prob_wr_valid),
    .prob_wr_addr       (prob_wr_addr),
    .prob_wr_data       (prob_wr_data),
    .part_offset        (part_offset),
    .part_size          (part_size),
    .dequant            (dequant),
    .fstrength          (fstrength),
    .hdr_error_valid    (hdr_error_valid),
    .hdr_error_code     (hdr_error_code),
    .cfg_valid          (cfg_valid),
    .stopped            (header_stopped),
    .busy               (header_busy)
  );

  // the mode parser starts in the cycle after cfg_valid rises
  always_ff @(posedge gated_clk) begin
    if (rst)
      cfg_valid_q <= 1'b0;
    else
      cfg_valid_q <= cfg_valid;
  end

  assign modes_start = cfg_valid && !cfg_valid_q;

  mode_parser u_mode_parser (
    .clk                (gated_clk),
    .rst                (rst),
    .frame_start        (frame_start),
    .start              (modes_start),
    .mb_cols_m1         (mb_cols_m1),
    .mb_rows_m1         (mb_rows_m1),
    .segment_update_map (segment_update_map),
    .segment_probs      (segment_probs),
    .skip_enabled       (skip_enabled),
    .skip_prob          (skip_prob),
    .bool_decode        (mode_decode),
    .bool_prob          (mode_prob),
    .bool_ready         (bool_ready),
    .bool_bin           (bool_bin),
    .actx_req           (actx_req),
    .actx_gnt           (actx_gnt),
    .actx_we            (actx_we),
    .actx_addr          (actx_addr),
    .actx_wdata         (actx_wdata),
    .actx_rdata         (actx_rdata),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record             (record),
    .done               (modes_done),
    .busy               (mode_busy)
  );

  mode_fifo u_mode_fifo (
    .clk         (gated_clk),
    .rst         (rst),
    .flush       (frame_start),
    .push_valid  (record_valid),
    .push_ready  (record_ready),
    .push_record (record),
    .pop_valid   (mode_valid),
    .pop_ready   (mode_ready),
    .pop_record  (mode)
  );

  // frame configuration
  assign cfg.width         = width;
  assign cfg.height        = height;
  assign cfg.mb_cols_m1    = mb_cols_m1;
  assign cfg.mb_rows_m1    = mb_rows_m1;
  assign cfg.log2_parts    = log2_parts;
  assign cfg.filter_simple = filter_simple;
  assign cfg.alpha_on      = alpha_on;
  assign cfg.alpha_method  = alpha_method;

endmodule
