// Data requests of the first partition fetch and the token decoder into one slot
module request_merge
  import harissa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_open,
  input  logic        frame_start,
  input  logic        frame_done,

  input  logic        part_req_valid,
  output logic        part_req_ready,
  input  logic [31:0] part_req_offset,
  input  logic [6:0]  part_req_length,

  input  logic        tok_req_valid,
  output logic        tok_req_ready,
  input  logic [31:0] tok_req_offset,
  input  logic [6:0]  tok_req_length,
  input  logic        tok_req_buffer,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [7:0]  req_tag,
  output logic [7:0]  req_length,
  output logic [31:0] req_offset
);

  logic slot_free;
  logic slot_open;

  // The token decoder goes first. Each source holds at most two requests
  // before an answer comes back, so the fetch is never starved.
  assign slot_free      = !req_valid || req_ready;
  assign tok_req_ready  = slot_free;
  assign part_req_ready = slot_free && !tok_req_valid;

  // A request leaves only while its frame is open, because the packer stamps
  // it with the open frame's number. Outside a frame, and in the frame start
  // cycle while the sources clear, requests are taken and dropped, and the
  // sources forget them at the next frame start.
  assign slot_open = frame_open && !frame_start;

  always_ff @(posedge clk) begin
    if (rst || frame_done)
      req_valid <= 1'b0;
    else if (slot_free)
      req_valid <= slot_open && (tok_req_valid || part_req_valid);
  end

  always_ff @(posedge clk) begin
    if (slot_free && tok_req_valid) begin
      req_tag    <= tok_req_buffer ? TAG_TOKEN_B : TAG_TOKEN_A;
      req_length <= {1'b0, tok_req_length};
      req_offset <= tok_req_offset;
    end else if (slot_free && part_req_valid) begin
      req_tag    <= TAG_MODE;
      req_length <= {1'b0, part_req_length};
      req_offset <= part_req_offset;
    end
  end

endmodule
