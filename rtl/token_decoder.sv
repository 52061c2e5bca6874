// Token decoder: token partitions, coefficient contexts, bin loop, dequantisation
//
// Each MB takes its mode record, then walks the token trees of its blocks at one
// bin a cycle. The state of the walk is held in flops and both successors of
// every node, with their probabilities, are formed before the bin is known.
// Probability sets (one per type, band and context) come from prob_lo and
// prob_hi through a four-entry tagged store that is filled one read a cycle
// with the sets that the next bin can need. The twelve sets that start a
// block are also kept in flops, written with the memories, so a block end or
// an MB start never waits for a read. A bin waits only when a successor's set
// is missing. MB row y decodes from partition y mod N: the
// other byte buffer is filled with the next row's partition while the row
// runs. At a row switch the bool-decoder state of the partition that is left
// goes to the unused words 96 to 103 of prob_lo and prob_hi, and comes back
// one row ahead of its use, when its buffer is restarted.
module token_decoder
  import harissa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // frame
  input  logic        frame_start,
  input  frame_cfg_t  cfg,
  input  logic        cfg_valid,
  input  logic [7:0][31:0] part_offset,
  input  logic [7:0][31:0] part_size,
  input  dequant_t [3:0]   dequant,

  // probability writes from the parser
  input  logic        prob_wr_valid,
  input  logic [6:0]  prob_wr_addr,
  input  logic [87:0] prob_wr_data,

  // mode records
  input  logic        mode_valid,
  output logic        mode_ready,
  input  mb_mode_t    mode,

  // partition bytes
  input  logic        tok_data_valid,
  output logic        tok_data_ready,
  input  logic [63:0] tok_data,
  input  logic [7:0]  tok_data_keep,
  input  logic        tok_data_last,
  input  logic        tok_data_buffer,
  output logic        tok_req_valid,
  input  logic        tok_req_ready,
  output logic [31:0] tok_req_offset,
  output logic [6:0]  tok_req_length,
  output logic        tok_req_buffer,

  // above contexts, words 0 to 127
  output logic        actx_req,
  input  logic        actx_gnt,
  output logic        actx_we,
  output logic [7:0]  actx_addr,
  output logic [31:0] actx_wdata,
  input  logic [31:0] actx_rdata,

  // coefficients and MB records
  output logic        coef_valid,
  input  logic        coef_ready,
  output coef_t       coef,
  output logic        info_valid,
  input  logic        info_ready,
  output mb_info_t    info,

  output logic        warning
);

  // tree nodes 0 to 10 as in the format, then the sign and extra bits
  localparam logic [3:0] NODE_EOB   = 4'd0;
  localparam logic [3:0] NODE_ZERO  = 4'd1;
  localparam logic [3:0] NODE_SIGN  = 4'd11;
  localparam logic [3:0] NODE_EXTRA = 4'd12;

  // plane types
  localparam logic [1:0] TYPE_Y_AFTER_Y2 = 2'd0;
  localparam logic [1:0] TYPE_Y2         = 2'd1;
  localparam logic [1:0] TYPE_CHROMA     = 2'd2;
  localparam logic [1:0] TYPE_Y_WITH_DC  = 2'd3;

  localparam int FIFO_DEPTH = 64;
  localparam int INFO_DEPTH = 4;

  // Format constants, VP8 Data Format and Decoding Guide, section 13
  function automatic logic [2:0] band_of(input logic [3:0] c);
    case (c)
      4'd0:    return 3'd0;
      4'd1:    return 3'd1;
      4'd2:    return 3'd2;
      4'd3:    return 3'd3;
      4'd5:    return 3'd4;
      4'd6:    return 3'd5;
      4'd15:   return 3'd7;
      default: return 3'd6;
    endcase
  endfunction

  function automatic logic [3:0] zigzag(input logic [3:0] c);
    case (c)
      4'd0:    return 4'd0;
      4'd1:    return 4'd1;
      4'd2:    return 4'd4;
      4'd3:    return 4'd8;
      4'd4:    return 4'd5;
      4'd5:    return 4'd2;
      4'd6:    return 4'd3;
      4'd7:    return 4'd6;
      4'd8:    return 4'd9;
      4'd9:    return 4'd12;
      4'd10:   return 4'd13;
      4'd11:   return 4'd10;
      4'd12:   return 4'd7;
      4'd13:   return 4'd11;
      4'd14:   return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  // extra bits of DCT_CAT1 to DCT_CAT6, most significant first (section 13.2)
  function automatic logic [7:0] extra_prob(input logic [2:0] cat, input logic [3:0] bit_index);
    case ({cat, bit_index})
      {3'd1, 4'd0}:  return 8'd159;
      {3'd2, 4'd1}:  return 8'd165;
      {3'd2, 4'd0}:  return 8'd145;
      {3'd3, 4'd2}:  return 8'd173;
      {3'd3, 4'd1}:  return 8'd148;
      {3'd3, 4'd0}:  return 8'd140;
      {3'd4, 4'd3}:  return 8'd176;
      {3'd4, 4'd2}:  return 8'd155;
      {3'd4, 4'd1}:  return 8'd140;
      {3'd4, 4'd0}:  return 8'd135;
      {3'd5, 4'd4}:  return 8'd180;
      {3'd5, 4'd3}:  return 8'd157;
      {3'd5, 4'd2}:  return 8'd141;
      {3'd5, 4'd1}:  return 8'd134;
      {3'd5, 4'd0}:  return 8'd130;
      {3'd6, 4'd10}: return 8'd254;
      {3'd6, 4'd9}:  return 8'd254;
      {3'd6, 4'd8}:  return 8'd243;
      {3'd6, 4'd7}:  return 8'd230;
      {3'd6, 4'd6}:  return 8'd196;
      {3'd6, 4'd5}:  return 8'd177;
      {3'd6, 4'd4}:  return 8'd153;
      {3'd6, 4'd3}:  return 8'd140;
      {3'd6, 4'd2}:  return 8'd133;
      {3'd6, 4'd1}:  return 8'd130;
      default:       return 8'd129;
    endcase
  endfunction

  // context slots of the nine nonzero flags: Y 0-3, U 4-5, V 6-7, Y2 8
  function automatic logic [3:0] left_slot(input logic [4:0] block);
    if (block == 5'd24)
      return 4'd8;
    else if (block >= 5'd20)
      return 4'd6 + 4'(block[1]);
    else if (block >= 5'd16)
      return 4'd4 + 4'(block[1]);
    else
      return 4'(block[3:2]);
  endfunction

  function automatic logic [3:0] above_slot(input logic [4:0] block);
    if (block == 5'd24)
      return 4'd8;
    else if (block >= 5'd20)
      return 4'd6 + 4'(block[0]);
    else if (block >= 5'd16)
      return 4'd4 + 4'(block[0]);
    else
      return 4'(block[1:0]);
  endfunction

  function automatic logic [1:0] block_context(input logic [4:0] block, input logic [8:0] left,
                                               input logic [8:0] above);
    return {1'b0, left[left_slot(block)]} + {1'b0, above[above_slot(block)]};
  endfunction

  function automatic logic [6:0] set_address(input logic [1:0] plane_type, input logic [3:0] c,
                                             input logic [1:0] context_count);
    return 7'(plane_type) * 7'd24 + 7'(band_of(c)) * 7'd3 + 7'(context_count);
  endfunction

  function automatic logic [3:0] first_pos(input logic [1:0] plane_type);
    return (plane_type == TYPE_Y_AFTER_Y2) ? 4'd1 : 4'd0;
  endfunction

  // block order inside an MB: Y2, Y 0-15, U 16-19, V 20-23
  function automatic logic [4:0] following_block(input logic [4:0] block);
    return (block == 5'd24) ? 5'd0 : block + 5'd1;
  endfunction

  function automatic logic [1:0] following_type(input logic [4:0] block, input logic [1:0] plane_type);
    if (block == 5'd24)
      return TYPE_Y_AFTER_Y2;
    else if (block == 5'd15)
      return TYPE_CHROMA;
    else
      return plane_type;
  endfunction

  // ---------------------------------------------------------------------------
  // clock gate

  logic gclk;
  logic busy;
  logic unit_enable;

  // Inner gates take the root clock and the AND of this enable with their
  // own, so no gate is clocked by another and the tree has one gate level.
  assign unit_enable = busy | frame_start | prob_wr_valid | tok_data_valid | mode_valid | tok_req_valid | rst;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // control state

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CONFIG,
    STATE_MB_WAIT,
    STATE_DECODE,
    STATE_SKIP
  } state_t;

  state_t   state;
  mb_mode_t current_mode;
  mb_mode_t next_mode;
  logic     next_valid;
  logic     next_arrives;
  logic     last_mb_done;

  // nonzero flags, updated in place as in the reference decoder
  logic [8:0] left_flags;
  logic [8:0] above_flags;
  logic [8:0] above_next;
  logic       above_next_valid;
  logic       above_next_forward;

  // token walk
  logic [3:0]  node;
  logic [3:0]  pos;
  logic [4:0]  block;
  logic [1:0]  plane_type;
  logic        first_token;
  logic [2:0]  category;
  logic [3:0]  extra_index;
  logic [11:0] magnitude;
  logic        mb_coded;
  logic        info_sent;
  logic        info_early;
  logic        info_load;
  logic [4:0]  skip_index;
  logic        above_write_pending;
  logic        mb_start;

  // probability set of the current token, node k in bits [8k+7:8k]
  logic [87:0] current_set;
  logic [6:0]  current_tag;

  logic has_y2;

  assign has_y2 = current_mode.ymode != B_PRED;

  // ---------------------------------------------------------------------------
  // bin decoder and byte buffers

  logic              advance;
  logic [7:0]        prob_next [0:1];
  logic              prob_load;
  logic [7:0]        prob_load_value;
  logic              bin;
  logic              bin_ready;
  logic              byte_valid;
  logic [7:0]        byte_data;
  logic              byte_real;
  logic              byte_take;
  logic              state_load;
  logic [31:0]       load_window;
  logic signed [6:0] load_count;
  logic [7:0]        load_range_m1;
  logic signed [6:0] load_real_bits;
  logic [31:0]       bool_window;
  logic signed [6:0] bool_count;
  logic [7:0]        bool_range_m1;
  logic signed [6:0] bool_real_bits;
  logic              past_end;

  bin_decoder u_bin_decoder (
    .clk             (gclk),
    .rst             (rst),
    .advance         (advance),
    .prob_next0      (prob_next[0]),
    .prob_next1      (prob_next[1]),
    .prob_load       (prob_load),
    .prob_load_value (prob_load_value),
    .bin             (bin),
    .ready           (bin_ready),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_real       (byte_real),
    .byte_take       (byte_take),
    .state_load      (state_load),
    .load_window     (load_window),
    .load_count      (load_count),
    .load_range_m1   (load_range_m1),
    .load_real_bits  (load_real_bits),
    .window          (bool_window),
    .count           (bool_count),
    .range_m1        (bool_range_m1),
    .real_bits       (bool_real_bits),
    .past_end        (past_end)
  );

  logic        current_buffer;
  logic        buffer_start [0:1];
  logic        buffer_stop [0:1];
  logic [31:0] buffer_start_offset;
  logic [31:0] buffer_end_offset;
  logic        buffer_request_valid [0:1];
  logic        buffer_request_ready [0:1];
  logic [31:0] buffer_request_offset [0:1];
  logic [6:0]  buffer_request_length [0:1];
  logic        buffer_byte_valid [0:1];
  logic [7:0]  buffer_byte_data [0:1];
  logic        buffer_byte_real [0:1];
  logic        buffer_byte_take [0:1];
  logic [31:0] buffer_deliver_offset [0:1];

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    token_byte_buffer u_buffer (
      .clk            (gclk),
      .root_clk       (clk),
      .unit_enable    (unit_enable),
      .rst            (rst || frame_start),
      .scan_en        (scan_en),
      .start          (buffer_start[k]),
      .start_offset   (buffer_start_offset),
      .end_offset     (buffer_end_offset),
      .stop           (buffer_stop[k]),
      .data_valid     (tok_data_valid && (tok_data_buffer == 1'(k))),
      .data           (tok_data),
      .data_last      (tok_data_last),
      .request_valid  (buffer_request_valid[k]),
      .request_ready  (buffer_request_ready[k]),
      .request_offset (buffer_request_offset[k]),
      .request_length (buffer_request_length[k]),
      .byte_valid     (buffer_byte_valid[k]),
      .byte_data      (buffer_byte_data[k]),
      .byte_real      (buffer_byte_real[k]),
      .byte_take      (buffer_byte_take[k]),
      .deliver_offset (buffer_deliver_offset[k])
    );
  end

  // Every answer has room reserved, so answers are always taken.
  assign tok_data_ready = 1'b1;

  // The parser may take a request in any cycle while it is valid, so the
  // valid request keeps this unit's clock running until the buffer has seen
  // the handshake. Every output handshake must fall in a clocked cycle.
  assert property (@(posedge clk) disable iff (rst) tok_req_valid && tok_req_ready |-> unit_enable);
  assert property (@(posedge clk) disable iff (rst) coef_valid && coef_ready |-> unit_enable);
  assert property (@(posedge clk) disable iff (rst) info_valid && info_ready |-> unit_enable);

  // the current buffer asks first
  logic request_from_other;

  assign request_from_other      = !buffer_request_valid[current_buffer];
  assign tok_req_buffer          = request_from_other ? !current_buffer : current_buffer;
  assign tok_req_valid           = buffer_request_valid[0] || buffer_request_valid[1];
  assign tok_req_offset          = buffer_request_offset[tok_req_buffer];
  assign tok_req_length          = buffer_request_length[tok_req_buffer];
  assign buffer_request_ready[0] = tok_req_ready && !tok_req_buffer;
  assign buffer_request_ready[1] = tok_req_ready && tok_req_buffer;

  assign byte_valid          = buffer_byte_valid[current_buffer];
  assign byte_data           = buffer_byte_data[current_buffer];
  assign byte_real           = buffer_byte_real[current_buffer];
  assign buffer_byte_take[0] = byte_take && !current_buffer;
  assign buffer_byte_take[1] = byte_take && current_buffer;

  // ---------------------------------------------------------------------------
  // partitions: fresh until first left, saved state in the probability memories

  logic [2:0] current_part;
  logic [7:0] part_fresh;
  logic [2:0] part_mask;

  assign part_mask = 3'((4'd1 << cfg.log2_parts) - 4'd1);

  // Bool-decoder state of the partition in the other buffer, loaded when
  // that buffer starts and used at the next row switch.
  logic [31:0]       held_window;
  logic signed [6:0] held_count;
  logic [7:0]        held_range_m1;
  logic signed [6:0] held_real_bits;

  // buffer start sequence
  typedef enum logic [2:0] {
    START_IDLE,
    START_LOW,
    START_HIGH,
    START_LAND,
    START_GO
  } start_state_t;

  start_state_t start_state;
  logic [2:0]   start_part;
  logic         start_buffer;
  logic         start_live;
  logic         start_saved;
  logic         record_write;
  logic         record_read;

  assign record_read = start_state == START_HIGH && start_saved;

  // ---------------------------------------------------------------------------
  // probability store

  logic [6:0]  read_address;
  logic        read_issue;
  logic        read_wanted;
  logic [6:0]  read_tag;
  logic        read_tag_valid;
  logic [63:0] prob_lo_rdata;
  logic [63:0] prob_hi_rdata;
  logic [87:0] read_set;

  logic [6:0]  entry_tag [0:3];
  logic        entry_valid [0:3];
  logic [87:0] entry_set [0:3];

  logic        ram_write;
  logic        ram_access;
  logic [6:0]  ram_address;
  logic [63:0] ram_wdata_lo;
  logic [63:0] ram_wdata_hi;

  assign ram_write  = prob_wr_valid && !cfg_valid;
  assign read_set   = {prob_hi_rdata[23:0], prob_lo_rdata};
  assign read_issue = read_wanted && !ram_write && !record_write && !record_read;
  assign ram_access = ram_write || record_write || record_read || read_issue;

  // Saved states sit at word 96 + partition. The set read address comes
  // last, through one multiplexer, since it is the late one.
  logic [6:0] other_address;

  always_comb begin
    other_address = {4'b1100, start_part};
    ram_wdata_lo  = prob_wr_data[63:0];
    ram_wdata_hi  = {40'd0, prob_wr_data[87:64]};
    if (ram_write) begin
      other_address = prob_wr_addr;
    end else if (record_write) begin
      other_address = {4'b1100, current_part};
      ram_wdata_lo  = {buffer_deliver_offset[current_buffer], bool_window};
      ram_wdata_hi  = {42'd0, bool_real_bits, bool_count, bool_range_m1};
    end
  end

  assign ram_address = (ram_write || record_write || record_read) ? other_address : read_address;

  sram_128x64 u_prob_lo (
    .clk   (gclk),
    .ce    (ram_access),
    .we    (ram_write || record_write),
    .addr  (ram_address),
    .wdata (ram_wdata_lo),
    .rdata (prob_lo_rdata)
  );

  sram_128x64 u_prob_hi (
    .clk   (gclk),
    .ce    (ram_access),
    .we    (ram_write || record_write),
    .addr  (ram_address),
    .wdata (ram_wdata_hi),
    .rdata (prob_hi_rdata)
  );

  // block start sets, by plane type and context
  logic [87:0] start_set [0:3][0:2];

  for (genvar t = 0; t < 4; t++) begin : g_start_type
    for (genvar c = 0; c < 3; c++) begin : g_start_context
      localparam logic [6:0] START_ADDRESS = 7'(t * 24 + (t == 0 ? 3 : 0) + c);

      logic        start_clk;
      logic [87:0] stored_set;

      clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (rst || (unit_enable && ram_write && prob_wr_addr == START_ADDRESS)),
        .scan_en (scan_en),
        .gclk    (start_clk)
      );

      always_ff @(posedge start_clk) begin
        stored_set <= prob_wr_data;
      end

      assign start_set[t][c] = stored_set;
    end
  end

  // Sources of a set: the current token, the four store entries and the read
  // port. A set has one value in the whole frame, so every source that holds
  // a tag holds the same data and the hits can simply be ORed.
  logic [6:0]  source_tag [0:5];
  logic        source_valid [0:5];
  logic [87:0] source_set [0:5];

  always_comb begin
    source_tag[0]   = current_tag;
    source_valid[0] = 1'b1;
    source_set[0]   = current_set;
    for (int i = 0; i < 4; i++) begin
      source_tag[i + 1]   = entry_tag[i];
      source_valid[i + 1] = entry_valid[i];
      source_set[i + 1]   = entry_set[i];
    end
    source_tag[5]   = read_tag;
    source_valid[5] = read_tag_valid;
    source_set[5]   = read_set;
  end

  function automatic logic [5:0] holders(input logic [6:0] tag, input logic [6:0] tags [0:5],
                                         input logic valids [0:5]);
    logic [5:0] result;
    for (int s = 0; s < 6; s++)
      result[s] = valids[s] && tags[s] == tag;
    return result;
  endfunction

  function automatic logic [87:0] set_of_hits(input logic [5:0] hits, input logic [87:0] sets [0:5]);
    logic [87:0] result;
    result = '0;
    for (int s = 0; s < 6; s++)
      result = result | ({88{hits[s]}} & sets[s]);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // successors of the current node, one for each bin value

  logic        successor_new_token [0:1];
  logic        successor_block_end [0:1];
  logic        successor_mb_end [0:1];
  logic [3:0]  successor_node [0:1];
  logic [3:0]  successor_pos [0:1];
  logic [2:0]  successor_category [0:1];
  logic [3:0]  successor_extra_index [0:1];
  logic [11:0] successor_magnitude [0:1];
  logic [6:0]  successor_address [0:1];
  logic        block_flag;
  logic [8:0]  left_after;
  logic [8:0]  above_after;
  logic [4:0]  block_after;
  logic [1:0]  type_after;
  logic [6:0]  next_block_address;

  assign block_flag  = !(node == NODE_EOB && first_token);
  assign block_after = following_block(block);
  assign type_after  = following_type(block, plane_type);

  always_comb begin
    left_after  = left_flags;
    above_after = above_flags;
    left_after[left_slot(block)]   = block_flag;
    above_after[above_slot(block)] = block_flag;
  end

  // Type and context of the block after this one, for both values of this
  // block's flag. Its set and address are registered when a block starts, so
  // a block end finds them without the context arithmetic or a lookup.
  function automatic logic [3:0] following_start(input logic [4:0] from_block,
                                                 input logic [1:0] from_type,
                                                 input logic [8:0] left, input logic [8:0] above,
                                                 input logic flag);
    logic [8:0] left_set;
    logic [8:0] above_set;
    left_set  = left;
    above_set = above;
    left_set[left_slot(from_block)]   = flag;
    above_set[above_slot(from_block)] = flag;
    return {following_type(from_block, from_type),
            block_context(following_block(from_block), left_set, above_set)};
  endfunction

  function automatic logic [6:0] start_address(input logic [3:0] start);
    return set_address(start[3:2], first_pos(start[3:2]), start[1:0]);
  endfunction

  logic [6:0]  block_address [0:1];
  logic [87:0] block_set [0:1];
  logic [87:0] next_block_set;

  assign next_block_address = block_flag ? block_address[1] : block_address[0];
  assign next_block_set     = block_flag ? block_set[1] : block_set[0];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      successor_new_token[b]   = 1'b0;
      successor_block_end[b]   = 1'b0;
      successor_node[b]        = node + 4'd1;
      successor_pos[b]         = pos;
      successor_category[b]    = category;
      successor_extra_index[b] = extra_index;
      successor_magnitude[b]   = magnitude;
      successor_address[b]     = current_tag;
      case (node)
        4'd0: begin
          if (b == 0)
            successor_block_end[b] = 1'b1;
          else
            successor_node[b] = 4'd1;
        end
        4'd1: begin
          if (b == 0) begin
            if (pos == 4'd15) begin
              successor_block_end[b] = 1'b1;
            end else begin
              successor_new_token[b] = 1'b1;
              successor_node[b]      = 4'd1;
              successor_pos[b]       = pos + 4'd1;
              successor_address[b]   = set_address(plane_type, pos + 4'd1, 2'd0);
            end
          end else begin
            successor_node[b] = 4'd2;
          end
        end
        4'd2: begin
          successor_node[b]      = (b == 0) ? NODE_SIGN : 4'd3;
          successor_magnitude[b] = 12'd1;
        end
        4'd3: successor_node[b] = (b == 0) ? 4'd4 : 4'd6;
        4'd4: begin
          successor_node[b]      = (b == 0) ? NODE_SIGN : 4'd5;
          successor_magnitude[b] = 12'd2;
        end
        4'd5: begin
          successor_node[b]      = NODE_SIGN;
          successor_magnitude[b] = (b == 0) ? 12'd3 : 12'd4;
        end
        4'd6: successor_node[b] = (b == 0) ? 4'd7 : 4'd8;
        4'd7: begin
          successor_node[b]        = NODE_EXTRA;
          successor_category[b]    = (b == 0) ? 3'd1 : 3'd2;
          successor_extra_index[b] = (b == 0) ? 4'd0 : 4'd1;
          successor_magnitude[b]   = (b == 0) ? 12'd5 : 12'd7;
        end
        4'd8: successor_node[b] = (b == 0) ? 4'd9 : 4'd10;
        4'd9: begin
          successor_node[b]        = NODE_EXTRA;
          successor_category[b]    = (b == 0) ? 3'd3 : 3'd4;
          successor_extra_index[b] = (b == 0) ? 4'd2 : 4'd3;
          successor_magnitude[b]   = (b == 0) ? 12'd11 : 12'd19;
        end
        4'd10: begin
          successor_node[b]        = NODE_EXTRA;
          successor_category[b]    = (b == 0) ? 3'd5 : 3'd6;
          successor_extra_index[b] = (b == 0) ? 4'd4 : 4'd10;
          successor_magnitude[b]   = (b == 0) ? 12'd35 : 12'd67;
        end
        NODE_EXTRA: begin
          successor_magnitude[b] = magnitude + (12'(b) << extra_index);
          if (extra_index == 4'd0) begin
            successor_node[b] = NODE_SIGN;
          end else begin
            successor_node[b]        = NODE_EXTRA;
            successor_extra_index[b] = extra_index - 4'd1;
          end
        end
        default: begin
          // sign
          if (pos == 4'd15) begin
            successor_block_end[b] = 1'b1;
          end else begin
            successor_new_token[b] = 1'b1;
            successor_node[b]      = 4'd0;
            successor_pos[b]       = pos + 4'd1;
            successor_address[b]   = set_address(plane_type, pos + 4'd1,
                                                 (magnitude == 12'd1) ? 2'd1 : 2'd2);
          end
        end
      endcase

      // a block end continues with the next block, or ends the MB
      successor_mb_end[b] = successor_block_end[b] && (block == 5'd23);
      if (successor_block_end[b] && !successor_mb_end[b]) begin
        successor_new_token[b] = 1'b1;
        successor_node[b]      = 4'd0;
        successor_pos[b]       = first_pos(type_after);
        successor_address[b]   = next_block_address;
      end
    end
  end

  // sets of both successors, a block start from its own register
  logic [5:0] successor_hits [0:1];
  logic       successor_block_start [0:1];
  logic       successor_missing [0:1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      successor_hits[b]        = holders(successor_address[b], source_tag, source_valid);
      successor_block_start[b] = successor_block_end[b] && !successor_mb_end[b];
      successor_missing[b]     = successor_new_token[b] && !successor_block_start[b]
                                 && successor_hits[b] == '0;
    end
  end

  // candidate sets and probabilities
  logic [87:0] successor_set [0:1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      successor_set[b] = successor_block_start[b] ? next_block_set
                                                  : set_of_hits(successor_hits[b], source_set);
      if (successor_new_token[b])
        prob_next[b] = successor_set[b][8 * successor_node[b][0] +: 8];
      else if (successor_node[b] == NODE_SIGN)
        prob_next[b] = 8'd128;
      else if (successor_node[b] == NODE_EXTRA)
        prob_next[b] = extra_prob(successor_category[b], successor_extra_index[b]);
      else
        prob_next[b] = current_set[8 * successor_node[b] +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // room for the outputs of one bin

  logic [$clog2(FIFO_DEPTH):0] fifo_count;
  logic [2:0]                  dequant_in_flight;
  logic                        fifo_room;
  logic [$clog2(INFO_DEPTH):0] info_count;
  logic                        info_room;
  logic                        end_room;
  logic                        skip_room;

  // The room tests use registered state only. A record taken in this cycle
  // frees its slot one cycle late, so the transform's handshake stays out
  // of the bin loop. The last block also waits for the above flags of the
  // MB before to be written, since its MB end loads them again.
  assign fifo_room = (fifo_count + 7'(dequant_in_flight)) < 7'(FIFO_DEPTH - 1);
  assign info_room = info_count != ($clog2(INFO_DEPTH) + 1)'(INFO_DEPTH);
  assign end_room  = (info_room || info_sent) && !above_write_pending;
  assign skip_room = fifo_room && (skip_index != 5'd23 || (info_room && !above_write_pending));

  assign advance = (state == STATE_DECODE) && bin_ready && fifo_room && !successor_missing[0]
                   && !successor_missing[1] && (block != 5'd23 || end_room);

  // The transform needs this record before the MB's first Y block, and the
  // coefficient FIFO cannot hold every entry of a large MB. The record is
  // therefore sent once its coded flag is final: at the first token, or else
  // at the MB end.
  assign info_early = (state == STATE_DECODE) && !info_sent && info_room
                      && (mb_coded || !first_token);

  // ---------------------------------------------------------------------------
  // the MB that comes next, with the flags it will see

  logic [8:0] next_left;
  logic [8:0] next_above;
  logic [4:0] first_block;
  logic [1:0] first_type;
  logic [3:0] first_start;
  logic [6:0] first_address;

  assign next_left     = (next_mode.mb_x == '0) ? 9'd0 : left_flags;
  assign next_above    = above_next_forward ? above_flags : above_next;
  assign first_block   = (next_mode.ymode != B_PRED) ? 5'd24 : 5'd0;
  assign first_type    = (next_mode.ymode != B_PRED) ? TYPE_Y2 : TYPE_Y_WITH_DC;
  assign first_start   = {first_type, block_context(first_block, next_left, next_above)};
  assign first_address = start_address(first_start);

  // set of a block start, from its type and context
  function automatic logic [87:0] start_lookup(input logic [3:0] start, input logic [87:0] sets [0:3][0:2]);
    case (start[1:0])
      2'd0:    return sets[start[3:2]][0];
      2'd1:    return sets[start[3:2]][1];
      default: return sets[start[3:2]][2];
    endcase
  endfunction

  logic [87:0] first_set;
  logic [3:0]  block_start_next [0:1];

  assign first_set = start_lookup(first_start, start_set);

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (state == STATE_MB_WAIT)
        block_start_next[f] = following_start(first_block, first_type, next_left, next_above, 1'(f));
      else
        block_start_next[f] = following_start(block_after, type_after, left_after, above_after, 1'(f));
    end
  end

  always_ff @(posedge gclk) begin
    for (int f = 0; f < 2; f++) begin
      if (mb_start || (advance && successor_block_end[bin])) begin
        block_address[f] <= start_address(block_start_next[f]);
        block_set[f]     <= start_lookup(block_start_next[f], start_set);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sets wanted next, in order; the first missing one is read

  logic [6:0] want_address [0:2];
  logic       want_valid [0:2];

  // Successors of this cycle first, then the set that a successor of the
  // next bin can need. A block start needs no read.
  always_comb begin
    want_address[0] = successor_address[0];
    want_valid[0]   = (state == STATE_DECODE) && successor_new_token[0] && !successor_block_start[0];
    want_address[1] = successor_address[1];
    want_valid[1]   = (state == STATE_DECODE) && successor_new_token[1] && !successor_block_start[1];
    case (node)
      4'd0: begin
        want_address[2] = set_address(plane_type, pos + 4'd1, 2'd0);
        want_valid[2]   = pos != 4'd15;
      end
      4'd1, NODE_SIGN: begin
        want_address[2] = set_address(plane_type, pos + 4'd2, 2'd0);
        want_valid[2]   = pos < 4'd14;
      end
      4'd2: begin
        want_address[2] = set_address(plane_type, pos + 4'd1, 2'd1);
        want_valid[2]   = pos != 4'd15;
      end
      default: begin
        want_address[2] = set_address(plane_type, pos + 4'd1, 2'd2);
        want_valid[2]   = pos != 4'd15;
      end
    endcase
    want_valid[2] = want_valid[2] && state == STATE_DECODE;
  end

  // read choice
  logic [5:0] want_hits [0:2];
  logic       want_missing [0:2];

  always_comb begin
    read_wanted  = 1'b0;
    read_address = '0;
    for (int i = 2; i >= 0; i--) begin
      want_hits[i]    = holders(want_address[i], source_tag, source_valid);
      want_missing[i] = want_valid[i] && want_hits[i] == '0;
      if (want_missing[i]) begin
        read_wanted  = 1'b1;
        read_address = want_address[i];
      end
    end
  end

  // a read that lands goes to an entry that no want holds
  logic [1:0] victim;
  logic       victim_found;

  always_comb begin
    victim       = 2'd0;
    victim_found = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      logic held;
      held = 1'b0;
      for (int k = 0; k < 3; k++)
        held = held | (want_valid[k] && want_hits[k][i + 1]);
      if (!held) begin
        victim       = 2'(i);
        victim_found = 1'b1;
      end
    end
    for (int i = 3; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        victim       = 2'(i);
        victim_found = 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      read_tag_valid <= 1'b0;
      for (int i = 0; i < 4; i++)
        entry_valid[i] <= 1'b0;
    end else begin
      read_tag_valid <= read_issue;
      if (read_tag_valid && victim_found) begin
        entry_valid[victim] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_issue)
      read_tag <= read_address;
  end

  // an entry is written only when a read lands in it, so it has its own clock gate
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [6:0]  stored_tag;
    logic [87:0] stored_set;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (rst || (unit_enable && read_tag_valid && victim_found && victim == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_tag <= read_tag;
      stored_set <= read_set;
    end

    assign entry_tag[i] = stored_tag;
    assign entry_set[i] = stored_set;
  end

  // set loaded as the current token's: the successor taken, or the MB's first
  // Both successors' sets are formed before the bin, which then steers only
  // the last 2:1 multiplexer.
  always_ff @(posedge gclk) begin
    if (mb_start)
      current_set <= first_set;
    else if (advance && successor_new_token[bin])
      current_set <= successor_set[bin];
  end

  // ---------------------------------------------------------------------------
  // coefficient events

  logic        pending_valid;
  logic [3:0]  pending_c;
  logic [11:0] pending_magnitude;
  logic        pending_negative;

  logic        event_valid;
  logic        event_block_end;
  logic        event_has_value;
  logic [4:0]  event_block;
  logic [3:0]  event_c;
  logic [11:0] event_magnitude;
  logic        event_negative;
  logic        block_ends;

  assign block_ends = advance && successor_block_end[bin];

  always_comb begin
    event_valid     = 1'b0;
    event_block_end = 1'b0;
    event_has_value = 1'b1;
    event_block     = block;
    event_c         = pending_c;
    event_magnitude = pending_magnitude;
    event_negative  = pending_negative;
    if (state == STATE_SKIP) begin
      event_valid     = skip_room;
      event_block_end = 1'b1;
      event_has_value = 1'b0;
      event_block     = skip_index;
      event_c         = 4'd0;
      event_magnitude = 12'd0;
    end else if (advance && node == NODE_SIGN && pos == 4'd15) begin
      event_valid     = 1'b1;
      event_block_end = 1'b1;
      event_c         = pos;
      event_magnitude = magnitude;
      event_negative  = bin;
    end else if (block_ends) begin
      event_valid     = 1'b1;
      event_block_end = 1'b1;
      event_has_value = pending_valid;
      if (!pending_valid) begin
        event_c         = 4'd0;
        event_magnitude = 12'd0;
      end
    end else if (advance && node == NODE_ZERO && bin && pending_valid) begin
      event_valid = 1'b1;
    end
  end

  logic  fifo_write;
  coef_t fifo_write_data;

  dequantiser u_dequantiser (
    .clk          (gclk),
    .rst          (rst),
    .in_valid     (event_valid),
    .in_block_end (event_block_end),
    .in_has_value (event_has_value),
    .in_block     (event_block),
    .in_pos       (zigzag(event_c)),
    .in_magnitude (event_magnitude),
    .in_negative  (event_negative),
    .in_segment   (current_mode.segment),
    .dequant      (dequant),
    .out_valid    (fifo_write),
    .out_coef     (fifo_write_data),
    .in_flight    (dequant_in_flight)
  );

  coef_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_coef_fifo (
    .clk        (gclk),
    .root_clk   (clk),
    .unit_enable (unit_enable),
    .rst        (rst || frame_start),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_write_data),
    .read_valid (coef_valid),
    .read_ready (coef_ready),
    .read_data  (coef),
    .count      (fifo_count)
  );

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      pending_valid <= 1'b0;
    end else if (advance && node == NODE_SIGN && pos != 4'd15) begin
      pending_valid <= 1'b1;
    end else if (event_valid && state == STATE_DECODE) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && node == NODE_SIGN) begin
      pending_c         <= pos;
      pending_magnitude <= magnitude;
      pending_negative  <= bin;
    end
  end

  // ---------------------------------------------------------------------------
  // above contexts: write back at each MB end, read one MB ahead

  logic [6:0] above_write_column;
  logic [8:0] above_write_flags;
  logic       above_read_pending;
  logic       above_read_wait;
  logic       last_started;

  assign actx_req   = above_write_pending || above_read_pending;
  assign actx_we    = above_write_pending;
  assign actx_addr  = above_write_pending ? {1'b0, above_write_column} : {1'b0, next_mode.mb_x};
  assign actx_wdata = {23'd0, above_write_flags};

  // ---------------------------------------------------------------------------
  // MB sequencing

  logic mb_end;
  logic row_switch;
  logic skip_done;

  assign mb_start   = (state == STATE_MB_WAIT) && next_valid && above_next_valid
                      && start_state == START_IDLE;
  assign row_switch = mb_start && next_mode.mb_x == '0 && next_mode.mb_y != '0
                      && cfg.log2_parts != 2'd0;
  assign skip_done  = (state == STATE_SKIP) && skip_index == 5'd23 && skip_room;
  assign mb_end     = (advance && successor_mb_end[bin]) || skip_done;

  // The next record is read where it waits at the mode port and is taken at
  // its MB start, so it needs no copy here.
  assign next_mode    = mode;
  assign next_arrives = mode_valid && !next_valid && (state != STATE_IDLE) && !last_mb_done;
  assign mode_ready   = mb_start;

  // partition of the row after the one that starts
  logic [2:0] prefetch_part;
  logic [2:0] new_part;
  logic       config_start;
  logic       row_prefetch;

  assign new_part      = 3'(next_mode.mb_y) & part_mask;
  assign prefetch_part = (3'(next_mode.mb_y) + 3'd1) & part_mask;
  assign config_start  = (state == STATE_CONFIG) && cfg_valid;
  assign row_prefetch  = mb_start && next_mode.mb_x == '0 && cfg.log2_parts != 2'd0;

  // With two partitions the buffer that is left restarts on its own
  // partition, so its state goes straight to the held registers. With more,
  // it is saved in the memory while the state of the next row's partition
  // is read back.
  assign record_write = row_switch && prefetch_part != current_part;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      buffer_start[k] = 1'b0;
      buffer_stop[k]  = frame_start;
    end
    if (start_state == START_GO || start_state == START_LAND)
      buffer_start[start_buffer] = 1'b1;
    if (row_switch)
      buffer_stop[current_buffer] = 1'b1;
  end

  // Partition table entry of the next start, looked up when the start is
  // chosen. The end offset is then added in two halves of 16 bits, one a
  // cycle, because the flow maps a 32-bit sum as one carry chain. Until then
  // buffer_end_offset holds the size, which no buffer reads outside a start.
  logic [2:0]  table_part;
  logic [7:0]  table_select;
  logic [31:0] table_offset;
  logic [31:0] lookup_offset;
  logic [31:0] lookup_size;
  logic        lookup_short;
  logic        table_load;
  logic        table_clk;
  logic [16:0] end_low;
  logic        end_carry;

  assign table_part   = (state == STATE_CONFIG) ? 3'd0 : prefetch_part;
  assign table_select = 8'd1 << table_part;
  assign table_load   = state == STATE_CONFIG || row_prefetch;

  always_comb begin
    lookup_offset = '0;
    lookup_size   = '0;
    for (int k = 0; k < 8; k++) begin
      lookup_offset = lookup_offset | ({32{table_select[k]}} & part_offset[k]);
      lookup_size   = lookup_size | ({32{table_select[k]}} & part_size[k]);
    end
  end

  // The reference decoder reads a partition under two bytes as zeros only.
  // Its buffer therefore starts and ends on the aligned offset below it, so
  // it delivers zeros and never requests a byte.
  assign lookup_short = lookup_size[31:1] == '0;

  clock_gate u_table_clock_gate (
    .clk     (clk),
    .enable  (rst || (unit_enable && table_load)),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_offset <= {lookup_offset[31:3], lookup_short ? 3'd0 : lookup_offset[2:0]};
  end

  assign end_low = {1'b0, table_offset[15:0]} + {1'b0, buffer_end_offset[15:0]};

  always_ff @(posedge gclk) begin
    if (table_load) begin
      buffer_end_offset <= lookup_short ? 32'd0 : lookup_size;
    end else if (start_state == START_LOW) begin
      buffer_end_offset[15:0] <= end_low[15:0];
      end_carry               <= end_low[16];
    end else if (start_state == START_HIGH) begin
      buffer_end_offset[31:16] <= table_offset[31:16] + buffer_end_offset[31:16] + 16'(end_carry);
    end
  end

  // start point of the buffer, where its partition was left or its first byte
  always_comb begin
    if (start_state == START_LAND)
      buffer_start_offset = prob_lo_rdata[63:32];
    else if (start_live)
      buffer_start_offset = buffer_deliver_offset[start_buffer];
    else
      buffer_start_offset = table_offset;
  end

  // Every partition under two bytes sets the warning at the frame start,
  // used or not, because the reference decoder sets up all of them there.
  logic [7:0] part_short;
  logic       any_short;

  always_comb begin
    for (int k = 0; k < 8; k++)
      part_short[k] = part_size[k][31:1] == '0 && 3'(k) <= part_mask;
  end

  assign any_short = part_short != '0;

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      start_state <= START_IDLE;
    end else begin
      case (start_state)
        START_LOW:     start_state <= START_HIGH;
        START_HIGH:    start_state <= start_saved ? START_LAND : START_GO;
        START_LAND:    start_state <= START_IDLE;
        START_GO:      start_state <= START_IDLE;
        default: begin
          if (config_start || row_prefetch)
            start_state <= START_LOW;
        end
      endcase
    end
  end

  // partition 0 at the frame start, the next row's partition at each row start
  always_ff @(posedge gclk) begin
    if (config_start) begin
      start_part   <= 3'd0;
      start_buffer <= 1'b0;
      start_live   <= 1'b0;
      start_saved  <= 1'b0;
    end else if (row_prefetch) begin
      // at row 0 the other buffer is buffer 1; later rows swap first
      start_part   <= prefetch_part;
      start_buffer <= row_switch ? current_buffer : !current_buffer;
      start_live   <= row_switch && !record_write;
      start_saved  <= !(row_switch && !record_write) && !part_fresh[prefetch_part];
    end
  end

  logic held_clk;

  clock_gate u_held_clock_gate (
    .clk     (clk),
    .enable  (rst || (unit_enable && ((row_switch && !record_write) || start_state == START_LAND))),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (start_state == START_LAND) begin
      held_window    <= prob_lo_rdata[31:0];
      held_range_m1  <= prob_hi_rdata[7:0];
      held_count     <= prob_hi_rdata[14:8];
      held_real_bits <= prob_hi_rdata[21:15];
    end else begin
      held_window    <= bool_window;
      held_count     <= bool_count;
      held_range_m1  <= bool_range_m1;
      held_real_bits <= bool_real_bits;
    end
  end

  // bool-decoder state at the frame start and at each row switch
  always_comb begin
    state_load     = config_start || row_switch;
    load_window    = 32'd0;
    load_count     = -7'sd8;
    load_range_m1  = 8'd254;
    load_real_bits = -7'sd8;
    if (row_switch && !part_fresh[new_part]) begin
      load_window    = held_window;
      load_count     = held_count;
      load_range_m1  = held_range_m1;
      load_real_bits = held_real_bits;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      part_fresh     <= 8'hff;
      current_part   <= 3'd0;
      current_buffer <= 1'b0;
    end else if (row_switch) begin
      part_fresh[current_part] <= 1'b0;
      current_part             <= new_part;
      current_buffer           <= !current_buffer;
    end
  end

  // first set of a new MB
  assign prob_load       = mb_start && !next_mode.skip;
  assign prob_load_value = first_set[7:0];

  // control registers
  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      state               <= frame_start ? STATE_CONFIG : STATE_IDLE;
      next_valid          <= 1'b0;
      above_next_valid    <= 1'b0;
      above_read_pending  <= 1'b0;
      above_read_wait     <= 1'b0;
      above_write_pending <= 1'b0;
      info_sent           <= 1'b0;
      last_mb_done        <= 1'b0;
      warning             <= 1'b0;
      current_tag         <= 7'h7f;
    end else begin
      if (past_end && state != STATE_IDLE && state != STATE_CONFIG)
        warning <= 1'b1;
      if (config_start && any_short)
        warning <= 1'b1;

      // mode record one MB ahead, with its above flags
      if (next_arrives) begin
        next_valid         <= 1'b1;
        above_next_valid   <= 1'b0;
        above_next_forward <= 1'b0;
        above_read_pending <= 1'b0;
        if (mode.mb_y == '0) begin
          above_next_valid <= 1'b1;
          above_next       <= 9'd0;
        end else if (mode.mb_x == current_mode.mb_x && last_started) begin
          above_next_valid   <= 1'b1;
          above_next_forward <= 1'b1;
        end else begin
          above_read_pending <= 1'b1;
        end
      end

      if (above_write_pending && actx_gnt)
        above_write_pending <= 1'b0;
      if (!above_write_pending && above_read_pending && actx_gnt) begin
        above_read_pending <= 1'b0;
        above_read_wait    <= 1'b1;
      end
      if (above_read_wait) begin
        above_read_wait  <= 1'b0;
        above_next_valid <= 1'b1;
        above_next       <= actx_rdata[8:0];
      end

      case (state)
        STATE_CONFIG: begin
          if (cfg_valid)
            state <= STATE_MB_WAIT;
        end

        STATE_MB_WAIT: begin
          if (mb_start) begin
            next_valid   <= 1'b0;
            left_flags   <= next_left;
            above_flags  <= next_above;
            mb_coded     <= 1'b0;
            info_sent    <= 1'b0;
            skip_index   <= (next_mode.ymode != B_PRED) ? 5'd24 : 5'd0;
            current_tag  <= first_address;
            node         <= NODE_EOB;
            pos          <= 4'd0;
            block        <= first_block;
            plane_type   <= first_type;
            first_token  <= 1'b1;
            if (next_mode.skip)
              state <= STATE_SKIP;
            else
              state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (advance) begin
            node        <= successor_node[bin];
            pos         <= successor_pos[bin];
            category    <= successor_category[bin];
            extra_index <= successor_extra_index[bin];
            magnitude   <= successor_magnitude[bin];
            if (successor_new_token[bin])
              current_tag <= successor_address[bin];
            if (node == NODE_EOB && bin)
              first_token <= 1'b0;
            if (successor_block_end[bin]) begin
              left_flags  <= left_after;
              above_flags <= above_after;
              mb_coded    <= mb_coded | block_flag;
              block       <= block_after;
              plane_type  <= type_after;
              first_token <= 1'b1;
            end
            if (successor_mb_end[bin])
              state <= STATE_MB_WAIT;
          end
        end

        STATE_SKIP: begin
          if (skip_room) begin
            skip_index <= following_block(skip_index);
            if (skip_index == 5'd23) begin
              left_flags[7:0]  <= 8'd0;
              above_flags[7:0] <= 8'd0;
              if (has_y2) begin
                left_flags[8]  <= 1'b0;
                above_flags[8] <= 1'b0;
              end
              state <= STATE_MB_WAIT;
            end
          end
        end

        default: begin
        end
      endcase

      // MB record, early or at the MB end
      if (info_load)
        info_sent <= 1'b1;

      // above flags of the finished MB
      if (mb_end) begin
        above_write_pending <= 1'b1;
        above_write_column  <= current_mode.mb_x;
        above_write_flags   <= (state == STATE_DECODE) ? above_after
                               : {has_y2 ? 1'b0 : above_flags[8], 8'd0};
        if (current_mode.mb_x == cfg.mb_cols_m1 && current_mode.mb_y == cfg.mb_rows_m1) begin
          last_mb_done <= 1'b1;
          state        <= STATE_IDLE;
        end
      end
    end
  end

  // MB records, each under a clock gate of its own
  logic mode_clk;

  assign info_load = info_early || (mb_end && !info_sent);

  clock_gate u_mode_clock_gate (
    .clk     (clk),
    .enable  (rst || (unit_enable && mb_start)),
    .scan_en (scan_en),
    .gclk    (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    current_mode <= next_mode;
  end

  // MB records for the transform, a few MBs deep, so the decoder can run
  // ahead while the stages behind it work through MBs of few bins
  localparam int INFO_POINTER_BITS = $clog2(INFO_DEPTH);

  mb_info_t                     info_record;
  mb_info_t                     info_entries [0:INFO_DEPTH-1];
  logic [INFO_POINTER_BITS-1:0] info_write_pointer;
  logic [INFO_POINTER_BITS-1:0] info_read_pointer;
  logic                         info_take;

  assign info_record.mode          = current_mode;
  assign info_record.coded         = (state == STATE_DECODE) && (mb_coded || block_flag);
  assign info_record.last_in_frame = current_mode.mb_x == cfg.mb_cols_m1 && current_mode.mb_y == cfg.mb_rows_m1;

  for (genvar i = 0; i < INFO_DEPTH; i++) begin : g_info
    logic     entry_clk;
    mb_info_t stored;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (rst || (unit_enable && info_load && info_write_pointer == INFO_POINTER_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= info_record;
    end

    assign info_entries[i] = stored;
  end

  assign info_valid = info_count != '0;
  assign info       = info_entries[info_read_pointer];
  assign info_take  = info_valid && info_ready;

  always_ff @(posedge gclk) begin
    if (rst || frame_start) begin
      info_write_pointer <= '0;
      info_read_pointer  <= '0;
      info_count         <= '0;
    end else begin
      if (info_load)
        info_write_pointer <= info_write_pointer + 1'b1;
      if (info_take)
        info_read_pointer <= info_read_pointer + 1'b1;
      if (info_load && !info_take)
        info_count <= info_count + 1'b1;
      else if (info_take && !info_load)
        info_count <= info_count - 1'b1;
    end
  end

  // the first MB of a frame has no column to forward from
  always_ff @(posedge gclk) begin
    if (rst || frame_start)
      last_started <= 1'b0;
    else if (mb_start)
      last_started <= 1'b1;
  end

  // The gate stays open while the FIFO holds any entry, not only while its
  // head is valid, because an entry stored in the cycle that the head is read
  // needs one more clock to reach the head.
  assign busy = state != STATE_IDLE || fifo_count != '0 || info_valid || tok_data_valid
                || above_write_pending || dequant_in_flight != 3'd0 || start_state != START_IDLE;

endmodule
