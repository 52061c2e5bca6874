// Fabric-side framing of the compressed stream, which drops the rest of a packet cut by a core reset
module stream_ingress (
  input  logic clk,
  input  logic reset,
  input  logic open,
  input  logic core_reset_event,
  input  logic fifo_full,
  input  logic tvalid,
  input  logic tlast,
  output logic tready,
  output logic push,
  output logic header
);

  logic in_packet_q;
  logic drop_q;
  logic accept;

  assign tready = open & (drop_q | ~fifo_full);
  assign accept = tvalid & tready;
  assign push   = accept & ~drop_q;
  assign header = push & ~in_packet_q;

  // The beats of an open packet already in the FIFO are cleared with it, so the rest is taken and dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet_q <= 1'b0;
      drop_q      <= 1'b0;
    end else if (core_reset_event) begin
      in_packet_q <= 1'b0;
      drop_q      <= drop_q | in_packet_q;
    end else if (accept & drop_q) begin
      drop_q      <= ~tlast;
    end else if (accept) begin
      in_packet_q <= ~tlast;
    end
  end

endmodule
