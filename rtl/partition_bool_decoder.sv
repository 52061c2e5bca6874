// Bool decoder of the first partition, one bin per cycle
//
// The value sits in a 32-bit window whose top byte is compared with the split
// and whose lower bits hold the next bits of the partition; filled counts the
// valid bits from the top. A byte is appended below the valid bits whenever
// there is room, before the shift, so its position depends only on flops. The
// loop is built as in the token decoder's bin decoder: we hold range - 1, and
// the bin is the sign of 256 x value - 1 - (range - 1) x p, reduced in
// carry-save beside the split and the range above it. Both outcomes are
// normalised before the bin is known and the bin only steers the last muxes.
// We also count the partition's own bits left in the window, so that past_end
// rises where the reference decoder would load a byte past the partition end.
module partition_bool_decoder (
  input  logic       clk,
  input  logic       rst,
  input  logic       init,

  input  logic       byte_valid,
  output logic       byte_ready,
  input  logic [7:0] byte_data,
  input  logic       byte_real,

  input  logic       decode,
  input  logic [7:0] prob,
  output logic       ready,
  output logic       bin,
  output logic       past_end
);

  logic [7:0]  range_m1;
  logic [31:0] value_q;
  logic [5:0]  filled;

  // refill below the valid bits
  logic        fill;
  logic        step;
  logic [31:0] value_fill;
  logic [5:0]  filled_fill;

  assign byte_ready  = filled <= 6'd24;
  assign fill        = byte_ready && byte_valid;
  assign value_fill  = fill ? (value_q | ({24'd0, byte_data} << (6'd24 - filled))) : value_q;
  assign filled_fill = fill ? filled + 6'd8 : filled;

  assign ready = filled >= 6'd15;
  assign step  = decode && ready;

  // partial products of (range - 1) x p
  logic [7:0]  field [0:7];
  logic [17:0] product_rows [0:7];
  logic [17:0] negated_rows [0:7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      field[i] = prob[i] ? range_m1 : 8'd0;
      product_rows[i] = {10'd0, field[i]} << i;
      negated_rows[i] = ~({10'd0, field[i]} << i);
    end
  end

  // The eight one's complements add -Q - 8, so the extra row carries +7 in
  // its low byte to give exactly -1 - Q.
  logic [17:0] value_row;
  logic [17:0] range_row;

  assign value_row = {2'b00, value_q[31:24], 8'd7};
  assign range_row = {2'b00, range_m1, 8'd7};

  // 3:2 reduction: product Q, compare sum, range sum
  logic [17:0] product_sum;
  logic [17:0] product_carry;
  logic [17:0] compare_sum;
  logic [17:0] compare_carry;
  logic [17:0] range_sum;
  logic [17:0] range_carry;

  carry_save_tree u_product_tree (
    .rows  ('{product_rows[0], product_rows[1], product_rows[2], product_rows[3],
              product_rows[4], product_rows[5], product_rows[6], product_rows[7],
              18'd0}),
    .sum   (product_sum),
    .carry (product_carry)
  );

  carry_save_tree u_compare_tree (
    .rows  ('{negated_rows[0], negated_rows[1], negated_rows[2], negated_rows[3],
              negated_rows[4], negated_rows[5], negated_rows[6], negated_rows[7],
              value_row}),
    .sum   (compare_sum),
    .carry (compare_carry)
  );

  carry_save_tree u_range_tree (
    .rows  ('{negated_rows[0], negated_rows[1], negated_rows[2], negated_rows[3],
              negated_rows[4], negated_rows[5], negated_rows[6], negated_rows[7],
              range_row}),
    .sum   (range_sum),
    .carry (range_carry)
  );

  // carry propagate
  logic [17:0] product;
  logic [17:0] compare;
  logic [17:0] range_rest;

  assign product    = product_sum + product_carry;
  assign compare    = compare_sum + compare_carry;
  assign range_rest = range_sum + range_carry;

  // outcomes: split - 1 for a 0, range - split - 1 and value - split for a 1
  logic [7:0] zero_range_m1;
  logic [7:0] one_range_m1;
  logic [7:0] top_one;

  assign bin           = !compare[17];
  assign zero_range_m1 = product[15:8];
  assign one_range_m1  = range_rest[15:8];
  assign top_one       = compare[15:8];

  // normalising shift of each outcome, from range - 1
  function automatic logic [2:0] norm_shift(input logic [7:0] x);
    if (x >= 8'd127)
      return 3'd0;
    else if (x >= 8'd63)
      return 3'd1;
    else if (x >= 8'd31)
      return 3'd2;
    else if (x >= 8'd15)
      return 3'd3;
    else if (x >= 8'd7)
      return 3'd4;
    else if (x >= 8'd3)
      return 3'd5;
    else if (x >= 8'd1)
      return 3'd6;
    else
      return 3'd7;
  endfunction

  logic [2:0] shift_zero;
  logic [2:0] shift_one;

  assign shift_zero = norm_shift(zero_range_m1);
  assign shift_one  = norm_shift(one_range_m1);

  // Range - 1 shifts in ones, since (r << s) - 1 = ((r - 1) << s) | (2^s - 1).
  logic [14:0] zero_range_wide;
  logic [14:0] one_range_wide;
  logic [31:0] value_zero_norm;
  logic [31:0] value_one_norm;
  logic [5:0]  filled_zero;
  logic [5:0]  filled_one;

  assign zero_range_wide = {zero_range_m1, 7'h7f} << shift_zero;
  assign one_range_wide  = {one_range_m1, 7'h7f} << shift_one;
  assign value_zero_norm = value_fill << shift_zero;
  assign value_one_norm  = {top_one, value_fill[23:0]} << shift_one;
  assign filled_zero     = filled_fill - 6'(shift_zero);
  assign filled_one      = filled_fill - 6'(shift_one);

  // Real bits count the partition's bits in the window from the top. Once the
  // zero fill has begun they are all the partition has left, and the
  // reference decoder reads past the end when no more than the compared byte
  // remains, that is at a total shift of 8 x (size - 1) bits.
  logic [5:0] real_q;
  logic       zero_fed;
  logic [5:0] real_fill;
  logic [5:0] real_zero;
  logic [5:0] real_one;
  logic [5:0] real_next;
  logic       zero_fed_next;
  logic       end_zero;
  logic       end_one;
  logic       end_next;

  assign real_fill     = (fill && byte_real) ? real_q + 6'd8 : real_q;
  assign real_zero     = real_fill > 6'(shift_zero) ? real_fill - 6'(shift_zero) : 6'd0;
  assign real_one      = real_fill > 6'(shift_one) ? real_fill - 6'(shift_one) : 6'd0;
  assign zero_fed_next = zero_fed || (fill && !byte_real);
  assign end_zero      = real_zero <= 6'd8;
  assign end_one       = real_one <= 6'd8;

  always_comb begin
    if (!step) begin
      real_next = real_fill;
      end_next  = real_fill <= 6'd8;
    end else if (bin) begin
      real_next = real_one;
      end_next  = end_one;
    end else begin
      real_next = real_zero;
      end_next  = end_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      real_q   <= 6'd0;
      zero_fed <= 1'b0;
      past_end <= 1'b0;
    end else begin
      real_q   <= real_next;
      zero_fed <= zero_fed_next;
      if (zero_fed_next && end_next)
        past_end <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || init) begin
      range_m1 <= 8'd254;
      value_q  <= 32'd0;
      filled   <= 6'd0;
    end else if (step) begin
      range_m1 <= bin ? one_range_wide[14:7] : zero_range_wide[14:7];
      value_q  <= bin ? value_one_norm : value_zero_norm;
      filled   <= bin ? filled_one : filled_zero;
    end else begin
      value_q <= value_fill;
      filled  <= filled_fill;
    end
  end

endmodule
