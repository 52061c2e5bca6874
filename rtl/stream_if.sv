// Stream interface with the three clock-crossing FIFOs, the fabric-side framing and the core reset.
// Input beats go straight into the FIFOs, and pixel beats leave through a held output
// register on the fabric side. Both resets run through reset_handshake, which freezes
// and clears the FIFOs and holds the core reset until the exchange is complete. The fabric
// side counts the alpha planes that the host owes, so that a core reset can drop those of
// the frames it loses.
module stream_if
  import harissa_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         scan_en,

  // compressed stream
  input  logic [63:0]  s_axis_cmp_tdata,
  input  logic [7:0]   s_axis_cmp_tkeep,
  input  logic         s_axis_cmp_tlast,
  input  logic         s_axis_cmp_tvalid,
  output logic         s_axis_cmp_tready,

  // alpha stream
  input  logic [31:0]  s_axis_alpha_tdata,
  input  logic [3:0]   s_axis_alpha_tkeep,
  input  logic         s_axis_alpha_tlast,
  input  logic         s_axis_alpha_tvalid,
  output logic         s_axis_alpha_tready,

  // pixel stream
  output logic [127:0] m_axis_pix_tdata,
  output logic [15:0]  m_axis_pix_tkeep,
  output logic [3:0]   m_axis_pix_tuser,
  output logic         m_axis_pix_tlast,
  output logic         m_axis_pix_tvalid,
  input  logic         m_axis_pix_tready,

  // core side
  output logic         rst,
  output logic         reset_by_core,
  output logic         reset_by_fabric,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [63:0]  cmp_data,
  output logic [7:0]   cmp_keep,
  output logic         cmp_last,

  output logic         alpha_valid,
  input  logic         alpha_ready,
  output logic [31:0]  alpha_data,
  output logic         alpha_last,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,
  input  logic [15:0]  pix_keep,
  input  logic [3:0]   pix_user,
  input  logic         pix_last
);

  logic         core_freeze;
  logic         core_hold;
  logic         core_clear;
  logic         fabric_reset;
  logic         fabric_open;
  logic         fabric_clear;
  logic         core_reset_event;

  logic         cmp_full;
  logic         cmp_push;
  logic         cmp_header;
  logic         cmp_empty;
  logic [72:0]  cmp_word;

  logic         alpha_full;
  logic         alpha_push;
  logic         alpha_empty;
  logic [32:0]  alpha_word;
  logic         alpha_accept;
  logic         alpha_dropping;
  logic         plane_announced;
  logic         plane_end;
  logic [2:0]   planes_owed_q;
  logic [2:0]   planes_to_drop_q;

  logic         pix_full;
  logic         pix_empty;
  logic         pix_pop;
  logic [138:0] pix_entry;
  logic [138:0] pix_slot;
  logic [148:0] pix_word;
  logic         keep_runs;


  reset_handshake u_reset_handshake (
    .core_clk         (clk_core),
    .fabric_clk       (clk_fabric),
    .rst_core_n       (rst_core_n),
    .rst_fabric_n     (rst_fabric_n),
    .core_freeze      (core_freeze),
    .core_clear       (core_clear),
    .rst              (rst),
    .reset_by_core    (reset_by_core),
    .reset_by_fabric  (reset_by_fabric),
    .fabric_reset     (fabric_reset),
    .fabric_open      (fabric_open),
    .fabric_clear     (fabric_clear),
    .core_reset_event (core_reset_event)
  );

  // Reset copies, one register per unit, each loaded from the handshake. The
  // core units take theirs in the top, at the same depth as rst_ports, so the
  // core-side ports stay closed until every unit has left reset.
  (* keep *) logic rst_ports;
  (* keep *) logic cmp_reset;
  (* keep *) logic plane_reset;
  (* keep *) logic pix_reset;

  always_ff @(posedge clk_core) begin
    rst_ports <= rst;
  end

  always_ff @(posedge clk_fabric) begin
    cmp_reset <= fabric_reset;
    plane_reset <= fabric_reset;
    pix_reset <= fabric_reset;
  end

  assign core_hold = core_freeze | rst_ports;

  // compressed words, fabric to core
  stream_ingress u_cmp_ingress (
    .clk              (clk_fabric),
    .reset            (cmp_reset),
    .open             (fabric_open),
    .core_reset_event (core_reset_event),
    .fifo_full        (cmp_full),
    .tvalid           (s_axis_cmp_tvalid),
    .tlast            (s_axis_cmp_tlast),
    .tready           (s_axis_cmp_tready),
    .push             (cmp_push),
    .header           (cmp_header)
  );

  async_fifo #(.WIDTH(73), .ADDR_BITS(3)) u_cmp_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fabric),
    .write_clear (fabric_clear),
    .write_push  (cmp_push),
    .write_data  ({s_axis_cmp_tlast, s_axis_cmp_tkeep, s_axis_cmp_tdata}),
    .write_full  (cmp_full),
    .read_clk    (clk_core),
    .read_clear  (core_clear),
    .read_pop    (cmp_valid & cmp_ready),
    .read_data   (cmp_word),
    .read_empty  (cmp_empty)
  );

  assign cmp_valid = ~cmp_empty & ~core_hold;
  assign cmp_data  = cmp_word[63:0];
  assign cmp_keep  = cmp_word[71:64];
  assign cmp_last  = cmp_word[72];

  // Alpha planes owed. A configuration with alpha present counts one up and a tlast one down, both at the
  // ports, and only a fabric reset clears the count. A core reset loses every frame whose plane is still
  // owed, also one whose configuration waits behind it, so all of those planes are taken and dropped
  // when they come, tlast by tlast. The next configuration can arrive while they are being dropped.
  assign plane_announced = cmp_header & (s_axis_cmp_tdata[7:0] == PKT_CONFIG) & s_axis_cmp_tdata[10];

  assign alpha_dropping      = (planes_to_drop_q != 3'd0);
  assign s_axis_alpha_tready = fabric_open & (alpha_dropping | ~alpha_full);
  assign alpha_accept        = s_axis_alpha_tvalid & s_axis_alpha_tready;
  assign alpha_push          = alpha_accept & ~alpha_dropping;
  assign plane_end           = alpha_accept & s_axis_alpha_tlast;

  // Both ports are closed in the cycle of core_reset_event, so no count changes there.
  always_ff @(posedge clk_fabric) begin
    if (plane_reset) begin
      planes_owed_q    <= 3'd0;
      planes_to_drop_q <= 3'd0;
    end else if (core_reset_event) begin
      planes_to_drop_q <= planes_owed_q;
    end else begin
      planes_owed_q <= planes_owed_q + {2'b00, plane_announced} - {2'b00, plane_end};
      if (plane_end & alpha_dropping)
        planes_to_drop_q <= planes_to_drop_q - 3'd1;
    end
  end

  // alpha words, fabric to core; every beat is full, so tkeep is not carried
  async_fifo #(.WIDTH(33), .ADDR_BITS(3)) u_alpha_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fabric),
    .write_clear (fabric_clear),
    .write_push  (alpha_push),
    .write_data  ({s_axis_alpha_tlast, s_axis_alpha_tdata}),
    .write_full  (alpha_full),
    .read_clk    (clk_core),
    .read_clear  (core_clear),
    .read_pop    (alpha_valid & alpha_ready),
    .read_data   (alpha_word),
    .read_empty  (alpha_empty)
  );

  assign alpha_valid = ~alpha_empty & ~core_hold;
  assign alpha_data  = alpha_word[31:0];
  assign alpha_last  = alpha_word[32];

  // Pixel beats, core to fabric. The packer's tkeep is a run of ones from the first byte of each half
  // beat, so the FIFO holds the two run lengths instead of the mask. Only bits 1 and 0 of tuser come
  // from the core, since the abort beat is made on the fabric side.
  function automatic logic [3:0] run_length(input logic [7:0] mask);
    run_length = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i])
        run_length = 4'(i + 1);
    end
  endfunction

  function automatic logic [7:0] run_mask(input logic [3:0] length);
    for (int i = 0; i < 8; i++)
      run_mask[i] = (length > 4'(i));
  endfunction

  assign pix_entry = {pix_last, pix_user[1:0], run_length(pix_keep[15:8]), run_length(pix_keep[7:0]), pix_data};

  async_fifo #(.WIDTH(139), .ADDR_BITS(3)) u_pix_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_clear (core_clear),
    .write_push  (pix_valid & pix_ready),
    .write_data  (pix_entry),
    .write_full  (pix_full),
    .read_clk    (clk_fabric),
    .read_clear  (fabric_clear),
    .read_pop    (pix_pop),
    .read_data   (pix_slot),
    .read_empty  (pix_empty)
  );

  assign pix_word  = {pix_slot[138], 2'b00, pix_slot[137:136], run_mask(pix_slot[135:132]),
                      run_mask(pix_slot[131:128]), pix_slot[127:0]};
  assign pix_ready = ~pix_full & ~core_hold;

  assign keep_runs = ((pix_keep[15:8] & (pix_keep[15:8] + 8'd1)) == 8'd0) &
                     ((pix_keep[7:0] & (pix_keep[7:0] + 8'd1)) == 8'd0) & (pix_user[3:2] == 2'b00);

  assert property (@(posedge clk_core) ~(pix_valid & pix_ready) | keep_runs);

  pix_egress u_pix_egress (
    .clk              (clk_fabric),
    .reset            (pix_reset),
    .stop             (fabric_reset),
    .open             (fabric_open),
    .core_reset_event (core_reset_event),
    .fifo_empty       (pix_empty),
    .fifo_data        (pix_word),
    .fifo_pop         (pix_pop),
    .tdata            (m_axis_pix_tdata),
    .tkeep            (m_axis_pix_tkeep),
    .tuser            (m_axis_pix_tuser),
    .tlast            (m_axis_pix_tlast),
    .tvalid           (m_axis_pix_tvalid),
    .tready           (m_axis_pix_tready)
  );

endmodule
