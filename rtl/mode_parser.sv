// Key-frame MB modes from the first partition, one bin per cycle
//
// Each MB is a run of tree-coded symbols (segment id, skip flag, luma mode,
// 16 sub-block modes for B_PRED, chroma mode) decoded back to back. For both
// outcomes of the bin under decode we form the next node, symbol and
// probability ahead, including the first probability of the next symbol: at a
// sub-block end that is column 0 of the mode row for each candidate left mode,
// so the bin only steers the last 2:1 multiplexers. The MB record goes to the
// FIFO while the next MB's first bin decodes. The next MB's above modes are
// read while this MB decodes, and this MB's bottom modes are written before
// its hand-off.
module mode_parser
  import harissa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_start,
  input  logic        start,
  input  logic [MB_X_BITS-1:0] mb_cols_m1,
  input  logic [MB_Y_BITS-1:0] mb_rows_m1,
  input  logic        segment_update_map,
  input  logic [2:0][7:0] segment_probs,
  input  logic        skip_enabled,
  input  logic [7:0]  skip_prob,

  output logic        bool_decode,
  output logic [7:0]  bool_prob,
  input  logic        bool_ready,
  input  logic        bool_bin,

  output logic        actx_req,
  input  logic        actx_gnt,
  output logic        actx_we,
  output logic [7:0]  actx_addr,
  output logic [31:0] actx_wdata,
  input  logic [31:0] actx_rdata,

  output logic        record_valid,
  input  logic        record_ready,
  output mb_mode_t    record,
  output logic        done,

  output logic        busy
);

  typedef enum logic [2:0] {
    SYMBOL_SEGMENT,
    SYMBOL_SKIP,
    SYMBOL_YMODE,
    SYMBOL_BMODE,
    SYMBOL_UVMODE
  } symbol_t;

  localparam logic [1:0] TREE_SEGMENT = 2'd0;
  localparam logic [1:0] TREE_YMODE   = 2'd1;
  localparam logic [1:0] TREE_BMODE   = 2'd2;
  localparam logic [1:0] TREE_UVMODE  = 2'd3;

  logic        running;
  symbol_t     symbol;
  logic [3:0]  node;
  logic [3:0]  sub_block;
  logic [7:0]  prob_q;
  logic        handoff;

  logic [MB_X_BITS-1:0] mb_x;
  logic [MB_Y_BITS-1:0] mb_y;
  logic [1:0]  segment;
  logic        skip;
  logic [2:0]  ymode;
  logic [15:0][3:0] bmodes;
  logic [1:0]  uvmode;
  logic [3:0][3:0] left_modes;
  logic [3:0][3:0] above_modes;
  logic [3:0][3:0] above_next;

  logic        fetched;
  logic        read_wait;
  logic        stored;

  // MB position
  logic        last_column;
  logic        last_mb;
  logic [MB_X_BITS-1:0] next_x;
  logic [MB_Y_BITS-1:0] next_y;
  logic        write_needed;
  logic        read_needed;

  assign last_column = mb_x == mb_cols_m1;
  assign last_mb     = last_column && mb_y == mb_rows_m1;
  assign next_x      = last_column ? '0 : mb_x + 1'b1;
  assign next_y      = last_column ? mb_y + 1'b1 : mb_y;

  // above-context accesses
  assign write_needed = mb_cols_m1 != '0 && mb_y != mb_rows_m1;
  assign read_needed  = mb_cols_m1 != '0 && !last_mb && (mb_y != '0 || last_column);

  // trees and probabilities of the current symbol
  logic [1:0]  tree;
  logic [5:0]  child0;
  logic [5:0]  child1;
  logic [71:0] ymode_probs;
  logic [71:0] uvmode_probs;
  logic [3:0]  row_left;
  logic [71:0] row_probs;
  logic [8:0][7:0] probs;

  always_comb begin
    case (symbol)
      SYMBOL_SEGMENT: tree = TREE_SEGMENT;
      SYMBOL_BMODE:   tree = TREE_BMODE;
      SYMBOL_UVMODE:  tree = TREE_UVMODE;
      default:        tree = TREE_YMODE;
    endcase
  end

  mode_tree_rom u_mode_tree_rom (
    .tree        (tree),
    .node        ({node, 1'b0}),
    .child0      (child0),
    .child1      (child1),
    .fixed_probs ()
  );

  mode_tree_rom u_ymode_table (
    .tree        (TREE_YMODE),
    .node        (5'd0),
    .child0      (),
    .child1      (),
    .fixed_probs (ymode_probs)
  );

  mode_tree_rom u_uvmode_table (
    .tree        (TREE_UVMODE),
    .node        (5'd0),
    .child0      (),
    .child1      (),
    .fixed_probs (uvmode_probs)
  );

  // During B_PRED the above modes are a queue that holds the above modes of
  // sub-blocks s to s + 3. Each sub-block's mode enters at the top, so the
  // top entry is also the left mode inside a sub-block row.
  assign row_left = sub_block[1:0] == 2'd0 ? left_modes[sub_block[3:2]] : above_modes[3];

  bmode_prob_rom u_row_rom (
    .addr ({above_modes[0], row_left}),
    .data (row_probs)
  );

  always_comb begin
    case (symbol)
      SYMBOL_SEGMENT: probs = {48'd0, segment_probs};
      SYMBOL_BMODE:   probs = row_probs;
      SYMBOL_UVMODE:  probs = uvmode_probs;
      default:        probs = ymode_probs;
    endcase
  end

  // first symbol and probability of an MB
  symbol_t     first_symbol;
  logic [7:0]  first_prob;

  always_comb begin
    if (segment_update_map) begin
      first_symbol = SYMBOL_SEGMENT;
      first_prob   = segment_probs[0];
    end else if (skip_enabled) begin
      first_symbol = SYMBOL_SKIP;
      first_prob   = skip_prob;
    end else begin
      first_symbol = SYMBOL_YMODE;
      first_prob   = ymode_probs[7:0];
    end
  end

  // Column 0 of the next sub-block's row for each outcome. Within a row the
  // leaf is the next sub-block's left mode. In the sub-block mode tree only
  // the pairs of nodes 10 and 16 end in two leaves, so a leaf for a 1 is
  // B_VR_PRED or B_HU_PRED.
  logic [3:0]  target;
  logic        target_row_start;
  logic [3:0]  target_above;
  logic [3:0]  target_left1;
  logic [71:0] target_row0;
  logic [71:0] target_row1;
  logic [1:0][7:0] target_prob;

  assign target           = symbol == SYMBOL_BMODE ? sub_block + 4'd1 : 4'd0;
  assign target_row_start = target[1:0] == 2'd0;
  assign target_above     = symbol == SYMBOL_BMODE ? above_modes[1] : above_modes[0];
  assign target_left1     = child1[3:0] == B_HU_PRED ? B_HU_PRED : B_VR_PRED;

  bmode_prob_rom u_target_rom0 (
    .addr ({target_above, target_row_start ? left_modes[target[3:2]] : child0[3:0]}),
    .data (target_row0)
  );

  bmode_prob_rom u_target_rom1 (
    .addr ({target_above, target_left1}),
    .data (target_row1)
  );

  assign target_prob[0] = target_row0[7:0];
  assign target_prob[1] = target_row_start ? target_row0[7:0] : target_row1[7:0];

  // successors for a 0 and for a 1
  logic [1:0][5:0] child;
  logic [1:0][7:0] leaf_prob;
  logic [1:0]      leaf;
  logic [1:0][3:0] value;
  logic [1:0][3:0] implied;
  logic [1:0]      mb_end;
  symbol_t         next_symbol [2];
  logic [1:0][3:0] next_node;
  logic [1:0][7:0] next_prob;
  logic [1:0][3:0] next_sub_block;
  logic [1:0][15:0] next_above;
  logic [15:0]     above_after;
  logic [1:0]      shift;

  assign child = {child1, child0};

  // Left and above modes of the next MB are set by the chroma mode's bins.
  // In a one-MB-wide image the above modes are this MB's own.
  always_comb begin
    if (read_needed)
      above_after = above_next;
    else if (mb_cols_m1 == '0)
      above_after = bmodes[15:12];
    else
      above_after = '0;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      leaf[b]  = symbol == SYMBOL_SKIP || child[b][5];
      value[b] = symbol == SYMBOL_SKIP ? 4'(b) : child[b][3:0];

      case (value[b][2:0])
        V_PRED:  implied[b] = B_VE_PRED;
        H_PRED:  implied[b] = B_HE_PRED;
        TM_PRED: implied[b] = B_TM_PRED;
        default: implied[b] = B_DC_PRED;
      endcase

      case (symbol)
        SYMBOL_SEGMENT: begin
          next_symbol[b] = skip_enabled ? SYMBOL_SKIP : SYMBOL_YMODE;
          leaf_prob[b]   = skip_enabled ? skip_prob : ymode_probs[7:0];
        end
        SYMBOL_SKIP: begin
          next_symbol[b] = SYMBOL_YMODE;
          leaf_prob[b]   = ymode_probs[7:0];
        end
        SYMBOL_YMODE: begin
          next_symbol[b] = value[b][2:0] == B_PRED ? SYMBOL_BMODE : SYMBOL_UVMODE;
          leaf_prob[b]   = value[b][2:0] == B_PRED ? target_prob[b] : uvmode_probs[7:0];
        end
        SYMBOL_BMODE: begin
          next_symbol[b] = sub_block == 4'd15 ? SYMBOL_UVMODE : SYMBOL_BMODE;
          leaf_prob[b]   = sub_block == 4'd15 ? uvmode_probs[7:0] : target_prob[b];
        end
        default: begin
          next_symbol[b] = first_symbol;
          leaf_prob[b]   = first_prob;
        end
      endcase

      if (!leaf[b]) begin
        next_symbol[b] = symbol;
        next_node[b]   = child[b][4:1];
        next_prob[b]   = probs[child[b][4:1]];
      end else begin
        next_node[b]   = 4'd0;
        next_prob[b]   = leaf_prob[b];
      end

      mb_end[b] = symbol == SYMBOL_UVMODE && leaf[b];

      next_sub_block[b] = symbol == SYMBOL_BMODE && leaf[b] ? sub_block + 4'd1 : sub_block;

      // The hold is and-or, not a multiplexer, because synthesis would turn
      // a multiplexer back to the flops into an enable that waits for the bin.
      shift[b] = symbol == SYMBOL_BMODE && leaf[b];
      if (symbol == SYMBOL_UVMODE)
        next_above[b] = above_after;
      else
        next_above[b] = ({16{shift[b]}} & {value[b], above_modes[3:1]}) | ({16{!shift[b]}} & above_modes);
    end
  end

  // bin loop
  logic        step;
  logic        push;
  logic        read_request;
  logic        write_request;

  assign record_valid = handoff && (stored || !write_needed);
  assign push         = record_valid && record_ready;

  // The chroma mode waits for the next MB's above modes, and the first bin
  // of an MB waits for the hand-off of the one before.
  assign bool_decode = running && (!handoff || push) && !(symbol == SYMBOL_UVMODE && read_needed && !fetched);
  assign bool_prob   = prob_q;
  assign step        = bool_decode && bool_ready;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      running <= 1'b0;
      handoff <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      handoff <= 1'b0;
    end else if (step) begin
      running <= !(mb_end[bool_bin] && last_mb);
      handoff <= mb_end[bool_bin];
    end else if (push) begin
      handoff <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      symbol    <= first_symbol;
      node      <= 4'd0;
      prob_q    <= first_prob;
      sub_block <= 4'd0;
    end else if (step) begin
      symbol    <= next_symbol[bool_bin];
      node      <= next_node[bool_bin];
      prob_q    <= next_prob[bool_bin];
      sub_block <= next_sub_block[bool_bin];
    end
  end

  // Decoded symbols. Every bin writes its outcome's value, so the leaf bin
  // leaves the mode itself. The record is taken at the edge where the next
  // MB's first bin lands.
  always_ff @(posedge clk) begin
    if (start) begin
      segment <= 2'd0;
      skip    <= 1'b0;
    end else if (step) begin
      case (symbol)
        SYMBOL_SEGMENT: segment <= value[bool_bin][1:0];
        SYMBOL_SKIP:    skip <= bool_bin;
        SYMBOL_YMODE:   ymode <= value[bool_bin][2:0];
        SYMBOL_BMODE:   bmodes[sub_block] <= value[bool_bin];
        default:        uvmode <= value[bool_bin][1:0];
      endcase
      if (symbol == SYMBOL_YMODE)
        bmodes <= {16{implied[bool_bin]}};
    end
  end

  // MB record
  assign record.mb_x    = mb_x;
  assign record.mb_y    = mb_y;
  assign record.segment = segment;
  assign record.skip    = skip;
  assign record.ymode   = ymode;
  assign record.bmodes  = bmodes;
  assign record.uvmode  = uvmode;

  always_ff @(posedge clk) begin
    if (start) begin
      mb_x <= '0;
      mb_y <= '0;
    end else if (push) begin
      mb_x <= next_x;
      mb_y <= next_y;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start || start)
      done <= 1'b0;
    else if (push && last_mb)
      done <= 1'b1;
  end

  // mode contexts
  always_ff @(posedge clk) begin
    if (start) begin
      left_modes  <= '0;
      above_modes <= '0;
    end else if (step) begin
      if (symbol == SYMBOL_UVMODE)
        left_modes <= last_column ? '0 : {bmodes[15], bmodes[11], bmodes[7], bmodes[3]};
      above_modes <= next_above[bool_bin];
    end
  end

  // above-context memory: this MB's write first, then the next MB's read
  assign write_request = write_needed && !stored && (handoff || (running && symbol == SYMBOL_UVMODE));
  assign read_request  = read_needed && running && !fetched && !read_wait;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      fetched   <= 1'b0;
      read_wait <= 1'b0;
      stored    <= 1'b0;
    end else begin
      read_wait <= actx_gnt && !write_request;
      if (push)
        fetched <= 1'b0;
      else if (read_wait)
        fetched <= 1'b1;
      if (push)
        stored <= 1'b0;
      else if (actx_gnt && write_request)
        stored <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait)
      above_next <= actx_rdata[15:0];
  end

  assign actx_req   = write_request || read_request;
  assign actx_we    = write_request;
  assign actx_addr  = {1'b1, write_request ? mb_x : next_x};
  assign actx_wdata = {16'd0, bmodes[15:12]};

  assign busy = running || handoff || read_wait || start;

endmodule
