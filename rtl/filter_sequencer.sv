// Control of the loop filter. Every MB runs one fixed program of 33 steps of
// three program cycles: a vertical edge in the first, a horizontal edge in the
// second, and tile-store and line-buffer accesses placed where their data is
// ready. Conditions (left column, top row, unfiltered MB, inner edges off,
// chroma under the simple filter) only switch filtering or an access off, so
// the timing never changes and no scoreboard is needed. With fewer than four
// lanes a program cycle takes two clock cycles, one pass per half of an edge.
module filter_sequencer
  import harissa_pkg::*;
#(
  parameter int PASSES = 1
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [MB_X_BITS-1:0]        mb_cols_m1,
  input  logic                        filter_simple,
  input  filter_strength_t [3:0][1:0] fstrength,

  input  logic                        mb_done_valid,
  output logic                        mb_done_ready,
  input  mb_info_t                    mb_done_info,
  input  logic [1:0]                  mb_done_buffer,

  output logic                        emit_valid,
  input  logic                        emit_ready,
  output emit_t                       emit,
  input  logic                        strip_free,

  output logic                        busy,
  output logic                        phase,

  // edge issue, held for the whole program cycle
  output logic                        op_valid,
  output logic                        op_vertical,
  output logic                        op_first,
  output logic                        op_last,
  output logic                        op_shift,
  output logic                        op_side,
  output logic                        op_enable,
  output logic                        op_macroblock_edge,
  output logic                        pop_valid,
  output logic                        pop_side,

  // filter strength of the MB
  output logic                        simple,
  output logic [7:0]                  macroblock_limit,
  output logic [7:0]                  inner_limit,
  output logic [5:0]                  interior_limit,
  output logic [1:0]                  hev_threshold,

  // tile store client
  output logic                        tile_req,
  output logic                        tile_we,
  output logic [5:0]                  tile_addr,
  output logic                        tile_from_left,
  output logic [3:0]                  tile_write_select,
  output logic [3:0]                  tile_from_left_select,
  output logic                        tile_land,
  output logic [1:0]                  tile_land_target,

  // line buffers
  output logic                        lb_y_req,
  output logic                        lb_c_req,
  output logic                        lb_we,
  output logic [7:0]                  lb_addr,
  output logic                        lb_land,
  output logic                        lb_land_plane,
  output logic                        lb_land_pair
);

  // tile read targets
  localparam logic [1:0] LOAD_LEFT = 2'd0;  // left half to the left word, right half to the chain head
  localparam logic [1:0] LOAD_BAND = 2'd1;  // next and spare blocks
  localparam logic [1:0] LOAD_WORD = 2'd2;  // whole left word

  // programs
  localparam logic [1:0] PROGRAM_MB     = 2'd0;
  localparam logic [1:0] PROGRAM_ROW    = 2'd1;
  localparam logic [1:0] PROGRAM_COLUMN = 2'd2;

  // first program cycle past the end of each program (step, slot)
  localparam logic [5:0] MB_END_STEP     = 6'd32;
  localparam logic [1:0] MB_END_SLOT     = 2'd1;
  localparam logic [5:0] ROW_END_STEP    = 6'd4;
  localparam logic [1:0] ROW_END_SLOT    = 2'd2;
  localparam logic [5:0] COLUMN_END_STEP = 6'd5;
  localparam logic [1:0] COLUMN_END_SLOT = 2'd1;

  typedef struct packed {
    logic       op_valid;
    logic       op_vertical;
    logic       op_first;
    logic       op_last;
    logic       op_shift;
    logic       op_side;
    logic       op_enable;
    logic       op_macroblock_edge;
    logic       pop_valid;
    logic       pop_side;
    logic       tile_valid;
    logic       tile_write;
    logic       tile_from_left;
    logic [1:0] tile_target;
    logic [1:0] tile_base;
    logic [3:0] tile_word;
    logic       lb_valid;
    logic       lb_chroma;
    logic       lb_write;
    logic [1:0] lb_column;
    logic       lb_pair;
  } control_t;

  // MB state
  typedef enum logic [3:0] {
    IDLE,
    RUN_MB,
    POST_BOTTOM,
    POST_LEFT,
    POST_STEP,
    RUN_ROW,
    POST_CURRENT,
    WAIT_COLUMN,
    RUN_COLUMN,
    POST_COLUMN,
    POST_FRAME
  } state_t;

  state_t               state;
  logic [5:0]           step;
  logic [1:0]           slot;
  logic [MB_X_BITS-1:0] mb_x;
  logic [MB_Y_BITS-1:0] mb_y;
  logic [MB_X_BITS-1:0] scan_column;
  logic [1:0]           current_buffer;
  logic [1:0]           left_buffer;
  logic                 filter_on;
  logic                 inner_on;
  logic                 last_in_frame;
  logic                 strip;
  logic [1:0]           strip_credits;

  logic has_left;
  logic has_top;
  logic row_end;

  assign has_left = (mb_x != '0);
  assign has_top = (mb_y != '0);
  assign row_end = (mb_x == mb_cols_m1);

  // tile words: MB buffer of the current or left MB, or the strip in use
  localparam logic [1:0] BASE_CURRENT = 2'd0;
  localparam logic [1:0] BASE_LEFT    = 2'd1;
  localparam logic [1:0] BASE_STRIP   = 2'd2;

  // line-buffer columns
  localparam logic [1:0] COLUMN_CURRENT = 2'd0;
  localparam logic [1:0] COLUMN_LEFT    = 2'd1;
  localparam logic [1:0] COLUMN_SCAN    = 2'd2;

  // chroma half-bands in the order U rows 0-3, V rows 0-3, U rows 4-7, V rows 4-7
  function automatic int chroma_word(input int half_band);
    chroma_word = 8 + 2 * (half_band % 2) + half_band / 2;
  endfunction

  function automatic control_t tile_read(input control_t base, input logic [1:0] word_base, input int word,
                                         input logic [1:0] target, input logic condition);
    tile_read = base;
    tile_read.tile_valid = condition;
    tile_read.tile_base = word_base;
    tile_read.tile_word = 4'(word);
    tile_read.tile_target = target;
  endfunction

  function automatic control_t tile_write(input control_t base, input logic [1:0] word_base, input int word,
                                          input logic from_left, input logic condition);
    tile_write = base;
    tile_write.tile_valid = condition;
    tile_write.tile_write = 1'b1;
    tile_write.tile_base = word_base;
    tile_write.tile_word = 4'(word);
    tile_write.tile_from_left = from_left;
  endfunction

  function automatic control_t lb_access(input control_t base, input logic chroma, input logic write,
                                         input logic [1:0] column, input logic pair, input logic condition);
    lb_access = base;
    lb_access.lb_valid = condition;
    lb_access.lb_chroma = chroma;
    lb_access.lb_write = write;
    lb_access.lb_column = column;
    lb_access.lb_pair = pair;
  endfunction

  function automatic control_t pop(input control_t base, input logic side);
    pop = base;
    pop.pop_valid = 1'b1;
    pop.pop_side = side;
  endfunction

  // The MB program, in steps s = step - 1 so that the first loads are at s = -1.
  // Luma band i has its vertical edges in s = 4i to 4i + 3 and its horizontal
  // edges one column a step in 4i + 2 to 4i + 5; chroma half-band h has them in
  // 19 + 2h, 20 + 2h and 21 + 2h, 22 + 2h. An edge issued in program cycle t
  // lands at the end of t + 2 with one pass but at the end of t + 1 with two,
  // so no destination of it is read in t + 2.
  function automatic control_t mb_program(input int step_index, input int slot_index);
    control_t c;
    int       s;
    int       band;
    int       column;
    int       half_band;

    c = '0;
    s = step_index - 1;

    // vertical edges, luma then chroma
    if (slot_index == 0 && s >= 0 && s <= 15) begin
      column = s % 4;
      c.op_valid = 1'b1;
      c.op_vertical = 1'b1;
      c.op_first = (column == 0);
      c.op_last = (column == 3);
      c.op_shift = (column == 0 || column == 2);
      c.op_enable = filter_on && ((column == 0) ? has_left : inner_on);
      c.op_macroblock_edge = (column == 0);
    end
    if (slot_index == 0 && s >= 19 && s <= 26) begin
      column = (s - 19) % 2;
      c.op_valid = 1'b1;
      c.op_vertical = 1'b1;
      c.op_first = (column == 0);
      c.op_last = (column == 1);
      c.op_shift = (column == 0);
      c.op_enable = filter_on && !filter_simple && ((column == 0) ? has_left : inner_on);
      c.op_macroblock_edge = (column == 0);
    end

    // horizontal edges
    if (slot_index == 1 && s >= 2 && s <= 17) begin
      band = (s - 2) / 4;
      column = (s - 2) % 4;
      c.op_valid = 1'b1;
      c.op_last = (column == 3);
      c.op_side = column[0];
      c.op_enable = filter_on && ((band == 0) ? has_top : inner_on);
      c.op_macroblock_edge = (band == 0);
    end
    if (slot_index == 1 && s >= 21 && s <= 28) begin
      half_band = (s - 21) / 2;
      column = (s - 21) % 2;
      c.op_valid = 1'b1;
      c.op_last = (column == 1);
      c.op_side = column[0];
      c.op_enable = filter_on && !filter_simple && ((half_band < 2) ? has_top : inner_on);
      c.op_macroblock_edge = (half_band < 2);
    end

    // carry flush into the write word after luma and after chroma
    if ((s == 18 && slot_index == 2) || (s == 19 && slot_index != 2) || (s == 29 && slot_index == 2)
        || (s == 30 && slot_index != 2))
      c = pop(c, (s == 19 || s == 30) ? slot_index[0] ^ 1'b1 : 1'b0);
    if ((s == 19 && slot_index == 2) || (s == 30 && slot_index == 2))
      c = pop(c, 1'b1);

    // first loads
    if (s == -1 && slot_index == 0)
      c = tile_read(c, BASE_LEFT, 1, LOAD_LEFT, has_left);
    if (s == -1 && slot_index == 1)
      c = tile_read(c, BASE_CURRENT, 0, LOAD_BAND, 1'b1);

    // luma bands
    if (s >= 0 && s <= 15) begin
      band = s / 4;
      column = s % 4;
      if (column == 1 && slot_index == 1)
        c = tile_read(c, BASE_CURRENT, 2 * band + 1, LOAD_BAND, 1'b1);
      if (column == 1 && slot_index == 2)
        c = tile_write(c, BASE_LEFT, 2 * band + 1, 1'b1, has_left && band < 3);
      if (column == 3 && slot_index == 0)
        c = tile_read(c, BASE_LEFT, 2 * band + 3, LOAD_LEFT, has_left && band < 3);
      if (column == 3 && slot_index == 1 && band < 3)
        c = tile_read(c, BASE_CURRENT, 2 * band + 2, LOAD_BAND, 1'b1);
      if (column == 3 && slot_index == 1 && band == 3)
        c = tile_read(c, BASE_LEFT, 6, LOAD_BAND, has_left);
    end

    // luma words out of the horizontal edges: above rows to the strip, then MB words 0-5
    if (slot_index == 1 && s >= 4 && s <= 18 && (s % 2) == 0) begin
      band = (s - 4) / 4;
      if (band == 0)
        c = tile_write(c, BASE_STRIP, s == 4 ? 0 : 1, 1'b0, has_top);
      else
        c = tile_write(c, BASE_CURRENT, 2 * band - 2 + ((s % 4) == 2 ? 1 : 0), 1'b0, 1'b1);
    end
    if (s == 19 && slot_index == 1)
      c = tile_write(c, BASE_CURRENT, 6, 1'b0, 1'b1);
    if (s == 21 && slot_index == 0)
      c = tile_write(c, BASE_CURRENT, 7, 1'b0, 1'b1);

    // chroma loads and left write-backs
    if (s == 17 && slot_index == 2)
      c = tile_read(c, BASE_LEFT, 8, LOAD_LEFT, has_left);
    if (s == 18 && slot_index == 0)
      c = tile_read(c, BASE_CURRENT, 8, LOAD_BAND, 1'b1);
    if (s >= 20 && s <= 24 && (s % 2) == 0) begin
      half_band = (s - 20) / 2;
      if (slot_index == 0)
        c = tile_read(c, BASE_CURRENT, chroma_word(half_band + 1), LOAD_BAND, 1'b1);
      if (slot_index == 1)
        c = tile_read(c, BASE_LEFT, chroma_word(half_band + 1), LOAD_LEFT, has_left);
      if (slot_index == 2)
        c = tile_write(c, BASE_LEFT, chroma_word(half_band), 1'b1, has_left);
    end
    if (s == 26 && slot_index == 0)
      c = tile_read(c, BASE_LEFT, 9, LOAD_BAND, has_left);

    // chroma words out of the horizontal edges
    if (slot_index == 1 && s >= 23 && s <= 29 && (s % 2) == 1) begin
      half_band = (s - 23) / 2;
      if (half_band < 2)
        c = tile_write(c, BASE_STRIP, 2 + half_band, 1'b0, has_top);
      else
        c = tile_write(c, BASE_CURRENT, half_band == 2 ? 8 : 10, 1'b0, 1'b1);
    end
    if (s == 30 && slot_index == 1)
      c = tile_write(c, BASE_CURRENT, 9, 1'b0, 1'b1);
    if (s == 31 && slot_index == 0)
      c = tile_write(c, BASE_CURRENT, 11, 1'b0, 1'b1);

    // line buffers: rows 12-15 of the MB above in, rows 12-15 of the left MB out
    if (s == 0 && slot_index < 2)
      c = lb_access(c, 1'b0, 1'b0, COLUMN_CURRENT, slot_index[0], has_top);
    if (s == 16 && slot_index < 2)
      c = lb_access(c, 1'b0, 1'b1, COLUMN_LEFT, slot_index[0], has_left);
    if (s == 19 && slot_index < 2)
      c = lb_access(c, 1'b1, 1'b0, COLUMN_CURRENT, slot_index[0], has_top);
    if (s == 26 && slot_index == 2)
      c = lb_access(c, 1'b1, 1'b1, COLUMN_LEFT, 1'b0, has_left);
    if (s == 27 && slot_index == 0)
      c = lb_access(c, 1'b1, 1'b1, COLUMN_LEFT, 1'b1, has_left);

    mb_program = c;
  endfunction

  // Row end: rows 12-15 of the row's last MB into the line buffers.
  function automatic control_t row_program(input int step_index, input int slot_index);
    control_t c;
    int       index;

    c = '0;
    index = 3 * step_index + slot_index;
    case (index)
      0:  c = tile_read(c, BASE_CURRENT, 6, LOAD_BAND, 1'b1);
      1:  c = tile_read(c, BASE_CURRENT, 7, LOAD_WORD, 1'b1);
      3:  c = lb_access(c, 1'b0, 1'b1, COLUMN_CURRENT, 1'b0, 1'b1);
      4:  c = lb_access(c, 1'b0, 1'b1, COLUMN_CURRENT, 1'b1, 1'b1);
      7:  c = tile_read(c, BASE_CURRENT, 9, LOAD_BAND, 1'b1);
      8:  c = tile_read(c, BASE_CURRENT, 11, LOAD_WORD, 1'b1);
      10: c = lb_access(c, 1'b1, 1'b1, COLUMN_CURRENT, 1'b0, 1'b1);
      11: c = lb_access(c, 1'b1, 1'b1, COLUMN_CURRENT, 1'b1, 1'b1);
      default: c = '0;
    endcase
    row_program = c;
  endfunction

  // Frame end: rows 12-15 of one MB of the last row from the line buffers to a strip.
  function automatic control_t column_program(input int step_index, input int slot_index);
    control_t c;
    int       index;

    c = '0;
    index = 3 * step_index + slot_index;
    case (index)
      0:  c = lb_access(c, 1'b0, 1'b0, COLUMN_SCAN, 1'b0, 1'b1);
      1:  c = lb_access(c, 1'b0, 1'b0, COLUMN_SCAN, 1'b1, 1'b1);
      5:  c = pop(c, 1'b0);
      6:  c = lb_access(pop(c, 1'b1), 1'b1, 1'b0, COLUMN_SCAN, 1'b0, 1'b1);
      7:  c = lb_access(tile_write(pop(c, 1'b0), BASE_STRIP, 0, 1'b0, 1'b1), 1'b1, 1'b0, COLUMN_SCAN, 1'b1, 1'b1);
      8:  c = pop(c, 1'b1);
      9:  c = tile_write(c, BASE_STRIP, 1, 1'b0, 1'b1);
      11: c = pop(c, 1'b0);
      12: c = pop(c, 1'b1);
      13: c = tile_write(pop(c, 1'b0), BASE_STRIP, 2, 1'b0, 1'b1);
      14: c = pop(c, 1'b1);
      15: c = tile_write(c, BASE_STRIP, 3, 1'b0, 1'b1);
      default: c = '0;
    endcase
    column_program = c;
  endfunction

  // program counter; a program cycle ends in the last pass
  logic last_phase;

  if (PASSES == 1) begin : g_single_pass
    assign phase = 1'b0;
    assign last_phase = 1'b1;
  end else begin : g_two_passes
    always_ff @(posedge clk) begin
      if (rst)
        phase <= 1'b0;
      else if (state == RUN_MB || state == RUN_ROW || state == RUN_COLUMN)
        phase <= !phase;
      else
        phase <= 1'b0;
    end
    assign last_phase = phase;
  end

  logic [1:0] program_select;
  logic       running;
  logic       last_step;
  control_t   ctl;
  control_t   ctl_next;

  always_comb begin
    case (state)
      RUN_ROW:    program_select = PROGRAM_ROW;
      RUN_COLUMN: program_select = PROGRAM_COLUMN;
      default:    program_select = PROGRAM_MB;
    endcase
  end

  assign running = (state == RUN_MB || state == RUN_ROW || state == RUN_COLUMN);

  always_comb begin
    case (program_select)
      PROGRAM_ROW:    last_step = (step == ROW_END_STEP) && (slot == ROW_END_SLOT);
      PROGRAM_COLUMN: last_step = (step == COLUMN_END_STEP) && (slot == COLUMN_END_SLOT);
      default:        last_step = (step == MB_END_STEP) && (slot == MB_END_SLOT);
    endcase
  end

  // Controls are decoded a program cycle ahead and registered, so the wide data
  // path sees only flops on its select lines. The counter runs one cycle ahead.
  always_comb begin
    case (program_select)
      PROGRAM_ROW:    ctl_next = row_program(int'(step), int'(slot));
      PROGRAM_COLUMN: ctl_next = column_program(int'(step), int'(slot));
      default:        ctl_next = mb_program(int'(step), int'(slot));
    endcase
    if (last_step)
      ctl_next = '0;
  end

  logic program_done;

  assign program_done = running && last_phase && last_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl <= '0;
      step <= '0;
      slot <= '0;
    end else if (running && last_phase) begin
      ctl <= ctl_next;
      if (last_step) begin
        step <= '0;
        slot <= '0;
      end else if (slot == 2'd2) begin
        step <= step + 6'd1;
        slot <= '0;
      end else begin
        slot <= slot + 2'd1;
      end
    end
  end

  // MB hand-over and state
  filter_strength_t strength;

  assign strength = fstrength[mb_done_info.mode.segment][mb_done_info.mode.ymode == B_PRED];
  // An MB is taken only with a strip credit in hand, although the top row uses none.
  assign mb_done_ready = !rst && (state == IDLE) && (strip_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (mb_done_valid && mb_done_ready) begin
      mb_x <= mb_done_info.mode.mb_x;
      mb_y <= mb_done_info.mode.mb_y;
      last_in_frame <= mb_done_info.last_in_frame;
      filter_on <= (strength.limit != 8'd0);
      inner_on <= mb_done_info.coded || (mb_done_info.mode.ymode == B_PRED);
      inner_limit <= strength.limit;
      macroblock_limit <= strength.limit + 8'd4;
      interior_limit <= strength.ilevel;
      hev_threshold <= strength.hev_thresh;
    end
  end

  assign simple = filter_simple;

  // Emits wait in a queue of four, so the filter goes on with the next MB while
  // the packer is still sending the rows of this one.
  localparam int EMIT_DEPTH = 4;

  emit_t      emit_queue [EMIT_DEPTH];
  logic [2:0] emit_write;
  logic [2:0] emit_read;
  logic       emit_full;
  logic       post;
  emit_t      post_emit;
  logic       strip_take;

  assign emit_full = (emit_write[1:0] == emit_read[1:0]) && (emit_write[2] != emit_read[2]);
  assign emit_valid = !rst && (emit_write != emit_read);
  assign emit = emit_queue[emit_read[1:0]];
  assign strip_take = (mb_done_valid && mb_done_ready && mb_done_info.mode.mb_y != '0)
                   || (state == WAIT_COLUMN && strip_credits != 2'd0);
  assign post = !emit_full && (state == POST_BOTTOM || state == POST_LEFT || state == POST_STEP
                            || state == POST_CURRENT || state == POST_COLUMN || state == POST_FRAME);

  always_comb begin
    post_emit = '0;
    post_emit.mb_x = mb_x;
    post_emit.mb_y = mb_y;
    case (state)
      POST_BOTTOM: begin
        post_emit.kind = EMIT_ROWS_BOTTOM;
        post_emit.buffer = {1'b0, strip};
        post_emit.mb_y = mb_y - 1'b1;
      end
      POST_LEFT: begin
        post_emit.kind = EMIT_ROWS_TOP;
        post_emit.buffer = left_buffer;
        post_emit.mb_x = mb_x - 1'b1;
      end
      POST_CURRENT: begin
        post_emit.kind = EMIT_ROWS_TOP;
        post_emit.buffer = current_buffer;
      end
      POST_COLUMN: begin
        post_emit.kind = EMIT_ROWS_BOTTOM;
        post_emit.buffer = {1'b0, strip};
        post_emit.mb_x = scan_column;
      end
      POST_FRAME: post_emit.kind = EMIT_FRAME_END;
      default: post_emit.kind = EMIT_STEP_END;
    endcase
  end

  always_ff @(posedge clk) begin
    if (post)
      emit_queue[emit_write[1:0]] <= post_emit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_write <= '0;
      emit_read <= '0;
    end else begin
      if (post)
        emit_write <= emit_write + 3'd1;
      if (emit_valid && emit_ready)
        emit_read <= emit_read + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      current_buffer <= '0;
      left_buffer <= '0;
      strip <= 1'b0;
      strip_credits <= 2'd2;
      scan_column <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (mb_done_valid && mb_done_ready) begin
            left_buffer <= current_buffer;
            current_buffer <= mb_done_buffer;
            state <= RUN_MB;
          end
        end
        RUN_MB: begin
          if (program_done)
            state <= has_top ? POST_BOTTOM : (has_left ? POST_LEFT : POST_STEP);
        end
        POST_BOTTOM: begin
          if (post)
            state <= has_left ? POST_LEFT : POST_STEP;
        end
        POST_LEFT: begin
          if (post)
            state <= POST_STEP;
        end
        POST_STEP: begin
          if (post)
            state <= row_end ? RUN_ROW : IDLE;
        end
        RUN_ROW: begin
          if (program_done)
            state <= POST_CURRENT;
        end
        POST_CURRENT: begin
          if (post) begin
            scan_column <= '0;
            state <= last_in_frame ? WAIT_COLUMN : IDLE;
          end
        end
        WAIT_COLUMN: begin
          if (strip_take)
            state <= RUN_COLUMN;
        end
        RUN_COLUMN: begin
          if (program_done)
            state <= POST_COLUMN;
        end
        POST_COLUMN: begin
          if (post) begin
            scan_column <= scan_column + 1'b1;
            state <= (scan_column == mb_cols_m1) ? POST_FRAME : WAIT_COLUMN;
          end
        end
        POST_FRAME: begin
          if (post)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase

      if (post && post_emit.kind == EMIT_ROWS_BOTTOM)
        strip <= !strip;

      case ({strip_take, strip_free})
        2'b10: strip_credits <= strip_credits - 2'd1;
        2'b01: strip_credits <= strip_credits + 2'd1;
        default: strip_credits <= strip_credits;
      endcase
    end
  end

  assign busy = (state != IDLE) || emit_valid;

  // edge issue
  assign op_valid = ctl.op_valid;
  assign op_vertical = ctl.op_vertical;
  assign op_first = ctl.op_first;
  assign op_last = ctl.op_last;
  assign op_shift = ctl.op_shift;
  assign op_side = ctl.op_side;
  assign op_enable = ctl.op_enable;
  assign op_macroblock_edge = ctl.op_macroblock_edge;
  assign pop_valid = ctl.pop_valid;
  assign pop_side = ctl.pop_side;

  // Requests. The tile store registers every request before its memory, so a
  // tile read is issued one clock cycle ahead of its program cycle: with one
  // pass from the next program cycle's control, with two passes in the second
  // pass of its own program cycle, where the writes also go. With two passes a
  // line-buffer access goes out two program cycles late. Every load then lands
  // at the same program edge as with one pass. No program has a write in the
  // program cycle before a read, so an early read never meets a write.
  logic       tile_read_issue;
  logic [1:0] tile_read_target;

  // addresses
  logic [5:0] ctl_tile_addr;
  logic [5:0] next_tile_addr;
  logic [7:0] ctl_lb_addr;
  logic [MB_X_BITS-1:0] lb_column;

  function automatic logic [5:0] tile_address(input control_t c);
    logic [5:0] base;
    case (c.tile_base)
      BASE_LEFT:  base = 6'(TS_MB_WORDS) * {4'd0, left_buffer};
      BASE_STRIP: base = 6'(TS_STRIP_BASE) + {3'd0, strip, 2'd0};
      default:    base = 6'(TS_MB_WORDS) * {4'd0, current_buffer};
    endcase
    tile_address = base + {2'd0, c.tile_word};
  endfunction

  always_comb begin
    case (ctl.lb_column)
      COLUMN_LEFT: lb_column = mb_x - 1'b1;
      COLUMN_SCAN: lb_column = scan_column;
      default:     lb_column = mb_x;
    endcase
  end

  assign ctl_tile_addr = tile_address(ctl);
  assign next_tile_addr = tile_address(ctl_next);
  assign ctl_lb_addr = {lb_column, ctl.lb_pair};

  // Copies of the write select and the left-word select, one for each 64-bit
  // row of the tile word, so that no single flop drives all 256 data bits at
  // the tile store. Each copy is loaded with the next value of the signal it
  // stands for, and the assertions below hold the two equal. The keep
  // attribute stops synthesis from merging the copies back into one flop.
  logic [3:0] tile_write_copies;
  logic [3:0] from_left_copies;

  for (genvar r = 0; r < 4; r++) begin : g_select_copy
    (* keep *) logic tile_write_copy;
    (* keep *) logic from_left_copy;

    always_ff @(posedge clk) begin
      if (rst)
        tile_write_copy <= 1'b0;
      else if (PASSES == 1 && running)
        tile_write_copy <= ctl_next.tile_valid && ctl_next.tile_write;
      else if (PASSES != 1)
        tile_write_copy <= running && !phase && ctl.tile_valid && ctl.tile_write;
    end

    always_ff @(posedge clk) begin
      if (rst)
        from_left_copy <= 1'b0;
      else if (running && last_phase)
        from_left_copy <= ctl_next.tile_from_left;
    end

    assign tile_write_copies[r] = tile_write_copy;
    assign from_left_copies[r] = from_left_copy;
  end

  // Reset gates the request, not the write data, so the selects carry no reset.
  assign tile_write_select = tile_write_copies;
  assign tile_from_left_select = from_left_copies;

  assert property (@(posedge clk) disable iff (rst) tile_write_select == {4{tile_req && tile_we}});
  assert property (@(posedge clk) from_left_copies == {4{ctl.tile_from_left}});

  if (PASSES == 1) begin : g_requests_single
    assign tile_read_issue = running && ctl_next.tile_valid && !ctl_next.tile_write;
    assign tile_read_target = ctl_next.tile_target;
    assign tile_req = !rst && (tile_read_issue || (ctl.tile_valid && ctl.tile_write));
    assign tile_we = ctl.tile_valid && ctl.tile_write;
    assign tile_addr = tile_we ? ctl_tile_addr : next_tile_addr;
    assign tile_from_left = ctl.tile_from_left;
    assign lb_y_req = ctl.lb_valid && !ctl.lb_chroma;
    assign lb_c_req = ctl.lb_valid && ctl.lb_chroma;
    assign lb_we = ctl.lb_write;
    assign lb_addr = ctl_lb_addr;
  end else begin : g_requests_delayed
    logic [1:0] lb_delayed_valid;
    logic [1:0] lb_delayed_chroma;
    logic [1:0] lb_delayed_write;
    logic [7:0] lb_delayed_addr [2];

    always_ff @(posedge clk) begin
      if (rst)
        lb_delayed_valid <= '0;
      else if (last_phase)
        lb_delayed_valid <= {lb_delayed_valid[0], ctl.lb_valid};
    end

    always_ff @(posedge clk) begin
      if (last_phase) begin
        lb_delayed_chroma <= {lb_delayed_chroma[0], ctl.lb_chroma};
        lb_delayed_write <= {lb_delayed_write[0], ctl.lb_write};
        lb_delayed_addr[1] <= lb_delayed_addr[0];
        lb_delayed_addr[0] <= ctl_lb_addr;
      end
    end

    assign tile_read_issue = phase && ctl.tile_valid && !ctl.tile_write;
    assign tile_read_target = ctl.tile_target;
    assign tile_req = !rst && phase && ctl.tile_valid;
    assign tile_we = ctl.tile_write;
    assign tile_addr = ctl_tile_addr;
    assign tile_from_left = ctl.tile_from_left;
    assign lb_y_req = !phase && lb_delayed_valid[1] && !lb_delayed_chroma[1];
    assign lb_c_req = !phase && lb_delayed_valid[1] && lb_delayed_chroma[1];
    assign lb_we = lb_delayed_write[1];
    assign lb_addr = lb_delayed_addr[1];
  end

  // loads in flight; the tile store grants the filter at once
  logic       tile_pending;
  logic [1:0] tile_pending_target;
  logic [3:1] lb_pending;
  logic [3:1] lb_pending_plane;
  logic [3:1] lb_pending_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_pending <= 1'b0;
      tile_land <= 1'b0;
      lb_pending <= '0;
    end else begin
      tile_pending <= tile_read_issue;
      tile_land <= tile_pending;
      lb_pending <= {lb_pending[2:1], (lb_y_req || lb_c_req) && !lb_we};
    end
  end

  // an early read never shares a cycle with a write
  assert property (@(posedge clk) disable iff (rst) !(tile_read_issue && ctl.tile_valid && ctl.tile_write));

  always_ff @(posedge clk) begin
    tile_pending_target <= tile_read_target;
    tile_land_target <= tile_pending_target;
    lb_pending_plane <= {lb_pending_plane[2:1], lb_c_req};
    lb_pending_pair <= {lb_pending_pair[2:1], lb_addr[0]};
  end

  assign lb_land = lb_pending[3];
  assign lb_land_plane = lb_pending_plane[3];
  assign lb_land_pair = lb_pending_pair[3];

endmodule
