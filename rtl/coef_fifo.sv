// Sparse coefficient FIFO in flops, one write and one read a cycle
//
// Each entry has its own clock gate instead of a load multiplexer on every
// bit. Blocks arrive in the format's order, so an entry stores only whether
// it belongs to Y2, and the read side counts block ends to give the block
// number again. Empty blocks in a row of one MB share an entry, which counts
// the blocks after its first in its value field, so a run of MBs with few
// coefficients fits while the stages behind are busy. The head of the queue
// is a register of its own, so the transform sees no read multiplexer in
// front of its first stage.
module coef_fifo
  import harissa_pkg::*;
#(
  parameter int DEPTH = 64
) (
  input  logic                     clk,
  input  logic                     root_clk,
  input  logic                     unit_enable,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     write,
  input  coef_t                    write_data,
  output logic                     read_valid,
  input  logic                     read_ready,
  output coef_t                    read_data,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic        block_end;
    logic        has_value;
    logic        y2;
    logic [3:0]  pos;
    logic [15:0] value;
  } entry_t;

  entry_t              entries [0:DEPTH-1];
  entry_t              write_entry;
  entry_t              head;
  logic                head_valid;
  logic [PTR_BITS:0]   write_ptr;
  logic [PTR_BITS:0]   read_ptr;
  logic [4:0]          read_block;
  logic                read;
  logic                pop;
  logic                head_run;
  logic                stored_empty;
  logic                bypass;
  logic                store;
  logic                merge;
  logic                refill;
  logic [PTR_BITS:0]   stored_count;

  // newest stored entry, while it is a run of empty blocks that may grow
  logic                tail_run;
  logic                tail_y2;
  logic [4:0]          tail_more;
  logic                tail_last;
  logic                empty_block;

  assign empty_block  = write_data.block_end && !write_data.has_value;
  assign stored_count = write_ptr - read_ptr;

  always_comb begin
    write_entry.block_end = write_data.block_end;
    write_entry.has_value = write_data.has_value;
    write_entry.y2        = write_data.block == 5'd24;
    write_entry.pos       = write_data.pos;
    write_entry.value     = empty_block ? 16'd0 : write_data.value;
    if (merge) begin
      write_entry.y2    = tail_y2;
      write_entry.value = {11'd0, tail_more + 5'd1};
    end
  end

  // An entry goes straight to the head only when the queue is empty. The
  // test uses no read ready, so the consumer's handshake never reaches the
  // entry clock gates. A run grows only while its entry stays in storage
  // for the whole cycle, and never past its MB's last block.
  assign read         = head_valid && read_ready;
  assign head_run     = head.block_end && !head.has_value && head.value[4:0] != 5'd0;
  assign pop          = read && !head_run;
  assign stored_empty = write_ptr == read_ptr;
  assign refill       = !stored_empty && (!head_valid || pop);
  assign merge        = write && empty_block && tail_run && !tail_last && write_data.block != 5'd24
                        && !stored_empty && (stored_count != (PTR_BITS + 1)'(1) || !refill);
  assign bypass       = write && stored_empty && !head_valid;
  assign store        = write && !bypass && !merge;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_run <= 1'b0;
    end else if (store) begin
      tail_run  <= empty_block;
      tail_y2   <= write_data.block == 5'd24;
      tail_more <= 5'd0;
      tail_last <= write_data.block == 5'd23;
    end else if (merge) begin
      tail_more <= tail_more + 5'd1;
      tail_last <= write_data.block == 5'd23;
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_clock_gate (
      .clk     (root_clk),
      .enable  (rst || (unit_enable && ((store && write_ptr[PTR_BITS-1:0] == PTR_BITS'(i))
                                        || (merge && write_ptr[PTR_BITS-1:0] == PTR_BITS'(i + 1))))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry;
    end

    assign entries[i] = stored;
  end

  // read multiplexer into the head, one-hot so it is a single AND-OR level
  logic [DEPTH-1:0] read_select;
  entry_t           oldest;

  assign read_select = DEPTH'(1) << read_ptr[PTR_BITS-1:0];

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++)
      oldest = oldest | ({$bits(entry_t){read_select[i]}} & entries[i]);
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head <= oldest;
    end else if (bypass) begin
      head <= write_entry;
    end else if (read && head_run) begin
      head.y2    <= 1'b0;
      head.value <= head.value - 16'd1;
    end
  end

  assign read_valid = head_valid;

  assign read_data.block_end = head.block_end;
  assign read_data.has_value = head.has_value;
  assign read_data.block     = head.y2 ? 5'd24 : read_block;
  assign read_data.pos       = head.pos;
  assign read_data.value     = head.has_value ? head.value : 16'd0;

  // Y2 comes first in its MB, so it leaves the count at block 0.
  always_ff @(posedge clk) begin
    if (rst)
      read_block <= 5'd0;
    else if (read && head.block_end && !head.y2)
      read_block <= (read_block == 5'd23) ? 5'd0 : read_block + 5'd1;
  end

  // pointers and occupancy, the head included
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      head_valid <= 1'b0;
      count      <= '0;
    end else begin
      if (store)
        write_ptr <= write_ptr + 1'b1;
      if (refill)
        read_ptr <= read_ptr + 1'b1;
      if (refill || bypass)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
      if ((store || bypass) && !pop)
        count <= count + 1'b1;
      else if (pop && !(store || bypass))
        count <= count - 1'b1;
    end
  end

  // The token decoder holds its bins while the FIFO lacks room.
  assert property (@(posedge clk) disable iff (rst) !(store && !pop && count == ($clog2(DEPTH) + 1)'(DEPTH)));

endmodule
