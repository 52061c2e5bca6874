// Harissa-IDEC, WebP lossy decode engine: ports, units and shared memories
module harissa_idec
  import harissa_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  input  logic [63:0]  s_axis_cmp_tdata,
  input  logic [7:0]   s_axis_cmp_tkeep,
  input  logic         s_axis_cmp_tlast,
  input  logic         s_axis_cmp_tvalid,
  output logic         s_axis_cmp_tready,

  input  logic [31:0]  s_axis_alpha_tdata,
  input  logic [3:0]   s_axis_alpha_tkeep,
  input  logic         s_axis_alpha_tlast,
  input  logic         s_axis_alpha_tvalid,
  output logic         s_axis_alpha_tready,

  output logic [127:0] m_axis_pix_tdata,
  output logic [15:0]  m_axis_pix_tkeep,
  output logic [3:0]   m_axis_pix_tuser,
  output logic         m_axis_pix_tlast,
  output logic         m_axis_pix_tvalid,
  input  logic         m_axis_pix_tready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // core side of the streams
  logic         rst;
  logic         reset_by_core;
  logic         reset_by_fabric;

  logic         cmp_valid;
  logic         cmp_ready;
  logic [63:0]  cmp_data;
  logic [7:0]   cmp_keep;
  logic         cmp_last;

  logic         alpha_valid;
  logic         alpha_ready;
  logic [31:0]  alpha_data;
  logic         alpha_last;

  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [15:0]  pix_keep;
  logic [3:0]   pix_user;
  logic         pix_last;

  stream_if u_stream (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (scan_en),
    .s_axis_cmp_tdata    (s_axis_cmp_tdata),
    .s_axis_cmp_tkeep    (s_axis_cmp_tkeep),
    .s_axis_cmp_tlast    (s_axis_cmp_tlast),
    .s_axis_cmp_tvalid   (s_axis_cmp_tvalid),
    .s_axis_cmp_tready   (s_axis_cmp_tready),
    .s_axis_alpha_tdata  (s_axis_alpha_tdata),
    .s_axis_alpha_tkeep  (s_axis_alpha_tkeep),
    .s_axis_alpha_tlast  (s_axis_alpha_tlast),
    .s_axis_alpha_tvalid (s_axis_alpha_tvalid),
    .s_axis_alpha_tready (s_axis_alpha_tready),
    .m_axis_pix_tdata    (m_axis_pix_tdata),
    .m_axis_pix_tkeep    (m_axis_pix_tkeep),
    .m_axis_pix_tuser    (m_axis_pix_tuser),
    .m_axis_pix_tlast    (m_axis_pix_tlast),
    .m_axis_pix_tvalid   (m_axis_pix_tvalid),
    .m_axis_pix_tready   (m_axis_pix_tready),
    .rst                 (rst),
    .reset_by_core       (reset_by_core),
    .reset_by_fabric     (reset_by_fabric),
    .cmp_valid           (cmp_valid),
    .cmp_ready           (cmp_ready),
    .cmp_data            (cmp_data),
    .cmp_keep            (cmp_keep),
    .cmp_last            (cmp_last),
    .alpha_valid         (alpha_valid),
    .alpha_ready         (alpha_ready),
    .alpha_data          (alpha_data),
    .alpha_last          (alpha_last),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .pix_keep            (pix_keep),
    .pix_user            (pix_user),
    .pix_last            (pix_last)
  );

  // Reset copies, one register per unit at the same depth as the stream
  // interface's own, so that every unit leaves reset in one cycle and no
  // unit's reset is one net across the die. The tile store's copy gates its
  // memory enables.
  (* keep *) logic rst_parser;
  (* keep *) logic rst_token;
  (* keep *) logic rst_transform;
  (* keep *) logic rst_recon;
  (* keep *) logic rst_filter;
  (* keep *) logic rst_alpha;
  (* keep *) logic rst_packer;
  (* keep *) logic rst_tile;

  always_ff @(posedge clk_core) begin
    rst_parser <= rst;
    rst_token <= rst;
    rst_transform <= rst;
    rst_recon <= rst;
    rst_filter <= rst;
    rst_alpha <= rst;
    rst_packer <= rst;
    rst_tile <= rst;
  end

  // input parser
  logic                        frame_start;
  logic                        frame_done;
  frame_cfg_t                  cfg;
  logic                        cfg_valid;
  logic                        hdr_error_valid;
  logic [7:0]                  hdr_error_code;
  logic [7:0]                  unknown_packets;
  logic                        first_warning;
  logic                        query_valid;
  logic                        query_ready;
  logic                        tok_data_valid;
  logic                        tok_data_ready;
  logic [63:0]                 tok_data;
  logic [7:0]                  tok_data_keep;
  logic                        tok_data_last;
  logic                        tok_data_buffer;
  logic                        tok_req_valid;
  logic                        tok_req_ready;
  logic [31:0]                 tok_req_offset;
  logic [6:0]                  tok_req_length;
  logic                        tok_req_buffer;
  logic                        req_valid;
  logic                        req_ready;
  logic [7:0]                  req_tag;
  logic [7:0]                  req_length;
  logic [7:0]                  req_frame;
  logic [31:0]                 req_offset;
  logic                        prob_wr_valid;
  logic [6:0]                  prob_wr_addr;
  logic [87:0]                 prob_wr_data;
  logic [7:0][31:0]            part_offset;
  logic [7:0][31:0]            part_size;
  dequant_t [3:0]              dequant;
  filter_strength_t [3:0][1:0] fstrength;
  logic                        mode_valid;
  logic                        mode_ready;
  mb_mode_t                    mode;
  logic                        parser_actx_req;
  logic                        parser_actx_gnt;
  logic                        parser_actx_we;
  logic [7:0]                  parser_actx_addr;
  logic [31:0]                 parser_actx_wdata;
  logic [31:0]                 parser_actx_rdata;

  input_parser u_parser (
    .clk             (clk_core),
    .rst             (rst_parser),
    .scan_en         (scan_en),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_data        (cmp_data),
    .cmp_keep        (cmp_keep),
    .cmp_last        (cmp_last),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .hdr_error_valid (hdr_error_valid),
    .hdr_error_code  (hdr_error_code),
    .unknown_packets (unknown_packets),
    .first_warning   (first_warning),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .tok_data_valid  (tok_data_valid),
    .tok_data_ready  (tok_data_ready),
    .tok_data        (tok_data),
    .tok_data_keep   (tok_data_keep),
    .tok_data_last   (tok_data_last),
    .tok_data_buffer (tok_data_buffer),
    .tok_req_valid   (tok_req_valid),
    .tok_req_ready   (tok_req_ready),
    .tok_req_offset  (tok_req_offset),
    .tok_req_length  (tok_req_length),
    .tok_req_buffer  (tok_req_buffer),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_length      (req_length),
    .req_frame       (req_frame),
    .req_offset      (req_offset),
    .prob_wr_valid   (prob_wr_valid),
    .prob_wr_addr    (prob_wr_addr),
    .prob_wr_data    (prob_wr_data),
    .part_offset     (part_offset),
    .part_size       (part_size),
    .dequant         (dequant),
    .fstrength       (fstrength),
    .mode_valid      (mode_valid),
    .mode_ready      (mode_ready),
    .mode            (mode),
    .actx_req        (parser_actx_req),
    .actx_gnt        (parser_actx_gnt),
    .actx_we         (parser_actx_we),
    .actx_addr       (parser_actx_addr),
    .actx_wdata      (parser_actx_wdata),
    .actx_rdata      (parser_actx_rdata)
  );

  // above-context memory, token decoder first
  logic        token_actx_req;
  logic        token_actx_gnt;
  logic        token_actx_we;
  logic [7:0]  token_actx_addr;
  logic [31:0] token_actx_wdata;
  logic [31:0] token_actx_rdata;
  logic        actx_ce;
  logic        actx_we;
  logic [7:0]  actx_addr;
  logic [31:0] actx_wdata;
  logic [31:0] actx_rdata;

  above_ctx_arbiter u_actx_arbiter (
    .tok_req      (token_actx_req),
    .tok_gnt      (token_actx_gnt),
    .tok_we       (token_actx_we),
    .tok_addr     (token_actx_addr),
    .tok_wdata    (token_actx_wdata),
    .tok_rdata    (token_actx_rdata),
    .parser_req   (parser_actx_req),
    .parser_gnt   (parser_actx_gnt),
    .parser_we    (parser_actx_we),
    .parser_addr  (parser_actx_addr),
    .parser_wdata (parser_actx_wdata),
    .parser_rdata (parser_actx_rdata),
    .mem_ce       (actx_ce),
    .mem_we       (actx_we),
    .mem_addr     (actx_addr),
    .mem_wdata    (actx_wdata),
    .mem_rdata    (actx_rdata)
  );

  sram_256x32 u_above_ctx (
    .clk   (clk_core),
    .ce    (actx_ce),
    .we    (actx_we),
    .addr  (actx_addr),
    .wdata (actx_wdata),
    .rdata (actx_rdata)
  );

  // token decoder
  logic     coef_valid;
  logic     coef_ready;
  coef_t    coef;
  logic     info_valid;
  logic     info_ready;
  mb_info_t info;
  logic     warning;

  token_decoder u_token (
    .clk             (clk_core),
    .rst             (rst_token),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .part_offset     (part_offset),
    .part_size       (part_size),
    .dequant         (dequant),
    .prob_wr_valid   (prob_wr_valid),
    .prob_wr_addr    (prob_wr_addr),
    .prob_wr_data    (prob_wr_data),
    .mode_valid      (mode_valid),
    .mode_ready      (mode_ready),
    .mode            (mode),
    .tok_data_valid  (tok_data_valid),
    .tok_data_ready  (tok_data_ready),
    .tok_data        (tok_data),
    .tok_data_keep   (tok_data_keep),
    .tok_data_last   (tok_data_last),
    .tok_data_buffer (tok_data_buffer),
    .tok_req_valid   (tok_req_valid),
    .tok_req_ready   (tok_req_ready),
    .tok_req_offset  (tok_req_offset),
    .tok_req_length  (tok_req_length),
    .tok_req_buffer  (tok_req_buffer),
    .actx_req        (token_actx_req),
    .actx_gnt        (token_actx_gnt),
    .actx_we         (token_actx_we),
    .actx_addr       (token_actx_addr),
    .actx_wdata      (token_actx_wdata),
    .actx_rdata      (token_actx_rdata),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef            (coef),
    .info_valid      (info_valid),
    .info_ready      (info_ready),
    .info            (info),
    .warning         (warning)
  );

  // transform
  logic         res_valid;
  logic         res_ready;
  logic [4:0]   res_block;
  logic [159:0] res_pixels;
  mb_info_t     res_info;

  transform #(
    .LANES (LANES)
  ) u_transform (
    .clk        (clk_core),
    .rst        (rst_transform),
    .scan_en    (scan_en),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef       (coef),
    .info_valid (info_valid),
    .info_ready (info_ready),
    .info       (info),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_block  (res_block),
    .res_pixels (res_pixels),
    .res_info   (res_info)
  );

  // tile store clients
  logic         filter_tile_req;
  logic         filter_tile_gnt;
  logic         filter_tile_we;
  logic [3:0]   filter_tile_write_select;
  logic [5:0]   filter_tile_addr;
  logic [255:0] filter_tile_wdata;
  logic         recon_tile_req;
  logic [3:0]   recon_tile_write_select;
  logic         recon_tile_gnt;
  logic         recon_tile_we;
  logic [5:0]   recon_tile_addr;
  logic [255:0] recon_tile_wdata;
  logic         alpha_tile_req;
  logic [3:0]   alpha_tile_write_select;
  logic         alpha_tile_gnt;
  logic         alpha_tile_we;
  logic [5:0]   alpha_tile_addr;
  logic [255:0] alpha_tile_wdata;
  logic         packer_tile_req;
  logic         packer_tile_gnt;
  logic         packer_tile_we;
  logic [5:0]   packer_tile_addr;
  logic [255:0] packer_tile_wdata;
  logic [255:0] tile_rdata;

  tile_store u_tile_store (
    .clk                  (clk_core),
    .rst                  (rst_tile),
    .filter_req           (filter_tile_req),
    .filter_gnt           (filter_tile_gnt),
    .filter_we            (filter_tile_we),
    .filter_write_select  (filter_tile_write_select),
    .filter_addr          (filter_tile_addr),
    .filter_wdata         (filter_tile_wdata),
    .reconstruction_req   (recon_tile_req),
    .reconstruction_write_select (recon_tile_write_select),
    .reconstruction_gnt   (recon_tile_gnt),
    .reconstruction_we    (recon_tile_we),
    .reconstruction_addr  (recon_tile_addr),
    .reconstruction_wdata (recon_tile_wdata),
    .alpha_req            (alpha_tile_req),
    .alpha_write_select   (alpha_tile_write_select),
    .alpha_gnt            (alpha_tile_gnt),
    .alpha_we             (alpha_tile_we),
    .alpha_addr           (alpha_tile_addr),
    .alpha_wdata          (alpha_tile_wdata),
    .packer_req           (packer_tile_req),
    .packer_gnt           (packer_tile_gnt),
    .packer_we            (packer_tile_we),
    .packer_addr          (packer_tile_addr),
    .packer_wdata         (packer_tile_wdata),
    .rdata                (tile_rdata)
  );

  // reconstruction
  logic       buf_free;
  logic       mb_done_valid;
  logic       mb_done_ready;
  mb_info_t   mb_done_info;
  logic [1:0] mb_done_buffer;

  reconstruction #(
    .LANES (LANES)
  ) u_recon (
    .clk            (clk_core),
    .rst            (rst_recon),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_block      (res_block),
    .res_pixels     (res_pixels),
    .res_info       (res_info),
    .buf_free       (buf_free),
    .ts_req         (recon_tile_req),
    .ts_write_select (recon_tile_write_select),
    .ts_gnt         (recon_tile_gnt),
    .ts_we          (recon_tile_we),
    .ts_addr        (recon_tile_addr),
    .ts_wdata       (recon_tile_wdata),
    .mb_done_valid  (mb_done_valid),
    .mb_done_ready  (mb_done_ready),
    .mb_done_info   (mb_done_info),
    .mb_done_buffer (mb_done_buffer)
  );

  // loop filter
  logic  emit_valid;
  logic  emit_ready;
  emit_t emit;
  logic  strip_free;

  loop_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk            (clk_core),
    .rst            (rst_filter),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .fstrength      (fstrength),
    .mb_done_valid  (mb_done_valid),
    .mb_done_ready  (mb_done_ready),
    .mb_done_info   (mb_done_info),
    .mb_done_buffer (mb_done_buffer),
    .emit_valid     (emit_valid),
    .emit_ready     (emit_ready),
    .emit           (emit),
    .strip_free     (strip_free),
    .tile_req       (filter_tile_req),
    .tile_gnt       (filter_tile_gnt),
    .tile_we        (filter_tile_we),
    .tile_write_select (filter_tile_write_select),
    .tile_addr      (filter_tile_addr),
    .tile_wdata     (filter_tile_wdata),
    .tile_rdata     (tile_rdata)
  );

  // alpha unfilter
  logic                 alpha_mb_valid;
  logic                 alpha_mb_ready;
  logic                 alpha_mb_buffer;
  logic [MB_X_BITS-1:0] alpha_mb_x;
  logic [MB_Y_BITS-1:0] alpha_mb_y;
  logic                 alpha_free;
  logic                 alpha_done;
  logic                 alpha_error;

  alpha_unfilter u_alpha (
    .clk            (clk_core),
    .rst            (rst_alpha),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .hdr_error_valid (hdr_error_valid),
    .alpha_valid    (alpha_valid),
    .alpha_ready    (alpha_ready),
    .alpha_data     (alpha_data),
    .alpha_last     (alpha_last),
    .tile_req       (alpha_tile_req),
    .tile_write_select (alpha_tile_write_select),
    .tile_gnt       (alpha_tile_gnt),
    .tile_we        (alpha_tile_we),
    .tile_addr      (alpha_tile_addr),
    .tile_wdata     (alpha_tile_wdata),
    .alpha_mb_valid (alpha_mb_valid),
    .alpha_mb_ready (alpha_mb_ready),
    .alpha_mb_buffer (alpha_mb_buffer),
    .alpha_mb_x     (alpha_mb_x),
    .alpha_mb_y     (alpha_mb_y),
    .alpha_free     (alpha_free),
    .alpha_done     (alpha_done),
    .alpha_error    (alpha_error)
  );

  // output packer
  output_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk             (clk_core),
    .rst             (rst_packer),
    .scan_en         (scan_en),
    .reset_by_core   (reset_by_core),
    .reset_by_fabric (reset_by_fabric),
    .frame_start     (frame_start),
    .cfg             (cfg),
    .hdr_error_valid (hdr_error_valid),
    .hdr_error_code  (hdr_error_code),
    .unknown_packets (unknown_packets),
    .warning         (warning),
    .first_warning   (first_warning),
    .frame_done      (frame_done),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_length      (req_length),
    .req_frame       (req_frame),
    .req_offset      (req_offset),
    .emit_valid      (emit_valid),
    .emit_ready      (emit_ready),
    .emit            (emit),
    .buf_free        (buf_free),
    .strip_free      (strip_free),
    .alpha_mb_valid  (alpha_mb_valid),
    .alpha_mb_ready  (alpha_mb_ready),
    .alpha_mb_buffer (alpha_mb_buffer),
    .alpha_mb_x      (alpha_mb_x),
    .alpha_mb_y      (alpha_mb_y),
    .alpha_free      (alpha_free),
    .alpha_done      (alpha_done),
    .alpha_error     (alpha_error),
    .tile_req        (packer_tile_req),
    .tile_gnt        (packer_tile_gnt),
    .tile_addr       (packer_tile_addr),
    .tile_rdata      (tile_rdata),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_keep        (pix_keep),
    .pix_user        (pix_user),
    .pix_last        (pix_last)
  );

  // The packer only reads the tile store.
  assign packer_tile_we    = 1'b0;
  assign packer_tile_wdata = '0;

endmodule
