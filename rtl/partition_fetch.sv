// First partition fetch: tag 0 requests, answer capture and the byte stream
//
// The fetch runs three kinds of request, one at a time: the 10 uncompressed
// header bytes, single 3-byte entries of the partition size table, and 32-byte
// pieces of the first partition. A piece is asked for only when the word FIFO
// has room for all of it, and past the end of the partition the byte stream
// gives zeros, as the format's decoder does. A partition under two bytes is
// never fetched and gives zeros only, since the format's decoder starts it
// from a value of 0 without reading its byte. Requests stop once the modes are
// parsed or the header has failed, so no answer is left owed after the frame.
module partition_fetch (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_start,
  input  logic        fetch_header,
  input  logic [3:0]  header_length,
  input  logic        stream_start,
  input  logic [18:0] stream_length,
  input  logic        table_request,
  input  logic [31:0] table_offset,
  input  logic        halt,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [31:0] req_offset,
  output logic [6:0]  req_length,

  input  logic        part_data_valid,
  input  logic [63:0] part_data,
  input  logic [7:0]  part_data_keep,
  input  logic        part_data_last,

  output logic        header_valid,
  output logic [79:0] header_bytes,
  output logic        table_valid,
  output logic [23:0] table_bytes,

  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [7:0]  byte_data,
  output logic        byte_real,

  output logic        busy
);

  localparam int          FIFO_WORDS   = 8;
  localparam logic [6:0]  PIECE_BYTES  = 7'd32;
  localparam int          PIECE_WORDS  = 4;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_TABLE  = 2'd1;
  localparam logic [1:0] KIND_PIECE  = 2'd2;

  logic        header_pending;
  logic        table_pending;
  logic        streaming;
  logic        answer_pending;
  logic [1:0]  answer_kind;
  logic        header_beat;
  logic [31:0] table_address;
  logic [31:0] piece_offset;
  logic [18:0] piece_remaining;

  logic [63:0] fifo_word  [FIFO_WORDS];
  logic [3:0]  fifo_count [FIFO_WORDS];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;
  logic [2:0]  byte_index;

  logic        issue;
  logic        issue_header;
  logic        issue_table;
  logic        issue_piece;
  logic        answer_beat;
  logic        push;
  logic        pop;
  logic        fifo_empty;
  logic        exhausted;
  logic [3:0]  keep_count;
  logic [6:0]  piece_length;

  // request choice
  assign issue        = !answer_pending && !req_valid && !halt;
  assign issue_header = issue && header_pending;
  assign issue_table  = issue && !header_pending && table_pending;
  assign issue_piece  = issue && !header_pending && !table_pending && streaming && piece_remaining != 19'd0 && occupancy <= 4'(FIFO_WORDS - PIECE_WORDS);
  assign piece_length = piece_remaining >= 19'(PIECE_BYTES) ? PIECE_BYTES : 7'(piece_remaining);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      req_valid      <= 1'b0;
      answer_pending <= 1'b0;
      header_pending <= 1'b0;
      table_pending  <= 1'b0;
    end else begin
      if (issue_header || issue_table || issue_piece)
        req_valid <= 1'b1;
      else if (req_ready)
        req_valid <= 1'b0;

      if (issue_header || issue_table || issue_piece)
        answer_pending <= 1'b1;
      else if (answer_beat && part_data_last)
        answer_pending <= 1'b0;

      if (fetch_header)
        header_pending <= 1'b1;
      else if (issue_header)
        header_pending <= 1'b0;

      if (table_request)
        table_pending <= 1'b1;
      else if (issue_table)
        table_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request)
      table_address <= table_offset;

    if (issue_header) begin
      req_offset  <= 32'd0;
      req_length  <= 7'(header_length);
      answer_kind <= KIND_HEADER;
    end else if (issue_table) begin
      req_offset  <= table_address;
      req_length  <= 7'd3;
      answer_kind <= KIND_TABLE;
    end else if (issue_piece) begin
      req_offset  <= piece_offset;
      req_length  <= piece_length;
      answer_kind <= KIND_PIECE;
    end
  end

  // partition position
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      streaming       <= 1'b0;
      piece_remaining <= 19'd0;
    end else if (stream_start) begin
      streaming       <= 1'b1;
      piece_remaining <= (stream_length < 19'd2) ? 19'd0 : stream_length;
    end else if (issue_piece) begin
      piece_remaining <= piece_remaining - 19'(piece_length);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start)
      piece_offset <= 32'd10;
    else if (issue_piece)
      piece_offset <= piece_offset + 32'(piece_length);
  end

  // answer capture
  assign answer_beat = part_data_valid && answer_pending;

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      header_beat <= 1'b0;
    else if (answer_beat && answer_kind == KIND_HEADER)
      header_beat <= !part_data_last;
  end

  always_ff @(posedge clk) begin
    if (answer_beat && answer_kind == KIND_HEADER && !header_beat)
      header_bytes[63:0] <= part_data;
    if (answer_beat && answer_kind == KIND_HEADER && header_beat)
      header_bytes[79:64] <= part_data[15:0];
    if (answer_beat && answer_kind == KIND_TABLE)
      table_bytes <= part_data[23:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid <= 1'b0;
      table_valid  <= 1'b0;
    end else begin
      header_valid <= answer_beat && answer_kind == KIND_HEADER && part_data_last;
      table_valid  <= answer_beat && answer_kind == KIND_TABLE && part_data_last;
    end
  end

  // word FIFO
  always_comb begin
    keep_count = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (part_data_keep[k])
        keep_count = 4'(k + 1);
    end
  end

  assign push       = answer_beat && answer_kind == KIND_PIECE;
  assign fifo_empty = occupancy == 4'd0;
  assign pop        = byte_ready && !fifo_empty && 4'({1'b0, byte_index} + 4'd1) == fifo_count[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer]  <= part_data;
      fifo_count[write_pointer] <= keep_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
      byte_index    <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        occupancy <= occupancy + 4'd1;
      else if (pop && !push)
        occupancy <= occupancy - 4'd1;

      if (pop)
        byte_index <= 3'd0;
      else if (byte_ready && !fifo_empty)
        byte_index <= byte_index + 3'd1;
    end
  end

  // byte stream
  assign exhausted  = streaming && piece_remaining == 19'd0 && !answer_pending && fifo_empty;
  assign byte_valid = !fifo_empty || exhausted;
  assign byte_data  = fifo_empty ? 8'd0 : fifo_word[read_pointer][8*byte_index +: 8];
  assign byte_real  = !fifo_empty;

  assign busy = req_valid || answer_pending || header_pending || table_pending || header_valid || table_valid;

endmodule
