// Fabric-side output register of the pixel stream, with the abort beat after a core reset
module pix_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         stop,
  input  logic         open,
  input  logic         core_reset_event,

  input  logic         fifo_empty,
  input  logic [148:0] fifo_data,
  output logic         fifo_pop,

  output logic [127:0] tdata,
  output logic [15:0]  tkeep,
  output logic [3:0]   tuser,
  output logic         tlast,
  output logic         tvalid,
  input  logic         tready
);

  // tlast, tuser and tkeep of the abort beat; its tdata is zero
  localparam logic [20:0] ABORT_CONTROL = {1'b1, 4'b1000, 16'h0000};

  logic         valid_q;
  logic [20:0]  control_q;
  logic [127:0] data_q;
  logic         packet_open_q;
  logic         abort_pending_q;
  logic         slot_free;
  logic         send_abort;

  assign slot_free  = ~valid_q | tready;
  assign send_abort = slot_free & abort_pending_q & packet_open_q;
  assign fifo_pop   = slot_free & ~abort_pending_q & open & ~fifo_empty;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q         <= 1'b0;
      packet_open_q   <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      if (core_reset_event)
        abort_pending_q <= 1'b1;
      else if (slot_free)
        abort_pending_q <= 1'b0;

      if (send_abort) begin
        valid_q       <= 1'b1;
        packet_open_q <= 1'b0;
      end else if (fifo_pop) begin
        valid_q       <= 1'b1;
        packet_open_q <= ~fifo_data[148];
      end else if (slot_free) begin
        valid_q       <= 1'b0;
      end
    end
  end

  // held beat
  // tlast, tuser and tkeep are cleared by the fabric reset, so that no control output is unknown
  // before the first beat loads.
  always_ff @(posedge clk) begin
    if (reset)
      control_q <= '0;
    else if (send_abort)
      control_q <= ABORT_CONTROL;
    else if (fifo_pop)
      control_q <= fifo_data[148:128];
  end

  always_ff @(posedge clk) begin
    if (send_abort)
      data_q <= '0;
    else if (fifo_pop)
      data_q <= fifo_data[127:0];
  end

  // The port stops on the synchronised reset, a cycle before this unit's own
  // reset register clears the held beat, so the beat never shows after a reset.
  assign tvalid = valid_q & ~stop & ~reset;
  assign tdata  = data_q;
  assign tkeep  = control_q[15:0];
  assign tuser  = control_q[19:16];
  assign tlast  = control_q[20];

endmodule
