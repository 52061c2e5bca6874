// Output packer. It turns loop-filter emits and alpha MBs into pixel packets and inserts status packets.
// A packet is set up from its emit, then sent as a header beat followed by rows. Rows are read from the
// tile store four at a time, as a pair of words (left and right half, or U and V), into two word registers.
// Reset status, requests and the capability status go out at packet boundaries ahead of pixel packets.
module output_packer
  import harissa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  frame_cfg_t           cfg,
  input  logic                 frame_start,
  input  logic                 hdr_error_valid,
  input  logic [7:0]           hdr_error_code,
  input  logic                 warning,
  input  logic                 first_warning,
  input  logic [7:0]           unknown_packets,
  output logic                 frame_done,

  input  logic                 emit_valid,
  output logic                 emit_ready,
  input  emit_t                emit,

  input  logic                 alpha_mb_valid,
  output logic                 alpha_mb_ready,
  input  logic                 alpha_mb_buffer,
  input  logic [MB_X_BITS-1:0] alpha_mb_x,
  input  logic [MB_Y_BITS-1:0] alpha_mb_y,
  input  logic                 alpha_done,
  input  logic                 alpha_error,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [7:0]           req_tag,
  input  logic [7:0]           req_length,
  input  logic [7:0]           req_frame,
  input  logic [31:0]          req_offset,
  input  logic                 query_valid,
  output logic                 query_ready,
  input  logic                 reset_by_core,
  input  logic                 reset_by_fabric,

  output logic                 tile_req,
  input  logic                 tile_gnt,
  output logic [5:0]           tile_addr,
  input  logic [255:0]         tile_rdata,

  output logic                 buf_free,
  output logic                 strip_free,
  output logic                 alpha_free,

  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [127:0]         pix_data,
  output logic [15:0]          pix_keep,
  output logic [3:0]           pix_user,
  output logic                 pix_last
);

  typedef enum logic [3:0] {
    PACK_IDLE,
    PACK_STATUS,
    PACK_SETUP,
    PACK_HEAD,
    PACK_READ_A,
    PACK_READ_B,
    PACK_WAIT,
    PACK_LOAD,
    PACK_ROWS
  } pack_state_t;

  typedef enum logic [1:0] {
    STATUS_RESET,
    STATUS_REQUEST,
    STATUS_CAPABILITY,
    STATUS_DONE
  } status_kind_t;

  typedef enum logic [1:0] {
    JOB_TOP,
    JOB_BOTTOM,
    JOB_ALPHA
  } job_kind_t;

  logic                 gclk;
  logic                 clock_enable;
  logic                 word_a_clk;
  logic                 word_b_clk;
  logic                 packet_clk;

  pack_state_t          state_q;
  status_kind_t         status_kind_q;

  // job from the current emit
  logic                 job_active_q;
  job_kind_t            job_kind_q;
  logic [1:0]           job_buffer_q;
  logic [MB_X_BITS-1:0] job_x_q;
  logic [MB_Y_BITS-1:0] job_y_q;
  logic                 job_chroma_q;

  // packet in progress
  logic [7:0]           head_type_q;
  logic [15:0]          head_x_q;
  logic [15:0]          head_y_q;
  logic [4:0]           head_rows_q;
  logic [15:0]          keep_q;
  logic [5:0]           addr_a_q;
  logic [5:0]           addr_b_q;
  logic                 last_part_q;
  logic [1:0]           group_q;
  logic [1:0]           row_q;
  logic [4:0]           rows_left_q;

  logic [255:0]         word_a_q;
  logic [255:0]         word_b_q;
  logic                 capture_a_q;
  logic                 capture_b_q;
  logic                 capture_a_late_q;
  logic                 capture_b_late_q;
  logic                 prefetched_q;
  logic                 prefetch_a;
  logic                 prefetch_drop;

  // frame status
  logic                 counting_q;
  logic [31:0]          cycles_q;
  logic [MB_X_BITS+MB_Y_BITS:0] mb_count_q;
  logic                 done_due_q;
  logic                 hdr_error_q;
  logic [7:0]           hdr_code_q;
  logic                 reset_pending_q;
  logic                 reset_core_q;
  logic                 reset_fabric_q;
  logic                 buf_free_q;
  logic                 strip_free_q;
  logic                 alpha_free_q;

  logic [12:0]          chroma_width_q;
  logic [13:0]          chroma_height_q;

  // setup of the next packet
  logic                 setup_alpha;
  logic                 setup_chroma;
  logic                 setup_bottom;
  logic [MB_X_BITS-1:0] setup_mb_x;
  logic [MB_Y_BITS-1:0] setup_mb_y;
  logic [14:0]          plane_width;
  logic [14:0]          plane_height;
  logic [14:0]          first_row;
  logic [14:0]          first_col;
  logic [15:0]          rows_remaining;
  logic [15:0]          cols_remaining;
  logic [4:0]           max_rows;
  logic [4:0]           setup_rows;
  logic [4:0]           setup_cols;
  logic [15:0]          setup_keep;
  logic [5:0]           setup_addr_a;
  logic [5:0]           setup_addr_b;
  logic [5:0]           buffer_base;
  logic [5:0]           strip_base;
  logic                 setup_skip;
  logic                 setup_last_part;
  logic                 setup_load;

  logic                 idle_request;
  logic                 idle_query;
  logic                 idle_packet;
  logic                 idle_emit;
  logic                 idle_done;
  logic                 row_push;
  logic                 packet_end;
  logic                 group_end;
  logic                 issue_next_group;
  logic                 read_a;
  logic                 read_b;
  logic                 release_job;
  logic [127:0]         status_beat;
  logic [127:0]         header_beat;
  logic [127:0]         row_beat;
  logic [7:0]           error_code;

  // clock gate
  assign clock_enable = rst | frame_start | hdr_error_valid | counting_q | reset_pending_q | job_active_q |
                        done_due_q | (state_q != PACK_IDLE) | emit_valid | req_valid | query_valid |
                        buf_free_q | strip_free_q | alpha_free_q;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // The packet fields and the word registers load only now and then, so each group has a gate of its own.
  clock_gate u_packet_gate (
    .clk     (clk),
    .enable  (setup_load | rst),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  clock_gate u_word_a_gate (
    .clk     (clk),
    .enable  ((capture_a_late_q & ~prefetch_drop) | rst),
    .scan_en (scan_en),
    .gclk    (word_a_clk)
  );

  clock_gate u_word_b_gate (
    .clk     (clk),
    .enable  (capture_b_late_q | rst),
    .scan_en (scan_en),
    .gclk    (word_b_clk)
  );

  // choice at a packet boundary
  assign idle_request = ~reset_pending_q & req_valid;
  assign idle_query   = ~reset_pending_q & ~req_valid & query_valid;
  assign idle_packet  = ~reset_pending_q & ~req_valid & ~query_valid & job_active_q &
                        ((job_kind_q != JOB_ALPHA) | alpha_mb_valid);
  assign idle_emit    = ~reset_pending_q & ~req_valid & ~query_valid & ~job_active_q & emit_valid;
  assign idle_done    = ~reset_pending_q & ~req_valid & ~query_valid & ~job_active_q & ~emit_valid &
                        done_due_q & alpha_done;

  assign emit_ready     = (state_q == PACK_IDLE) & idle_emit;
  assign alpha_mb_ready = (state_q == PACK_SETUP) & (job_kind_q == JOB_ALPHA);
  assign req_ready      = (state_q == PACK_STATUS) & (status_kind_q == STATUS_REQUEST) & pix_ready;
  assign query_ready    = (state_q == PACK_STATUS) & (status_kind_q == STATUS_CAPABILITY) & pix_ready;
  assign frame_done     = (state_q == PACK_STATUS) & (status_kind_q == STATUS_DONE) & pix_ready;

  // packet setup
  assign setup_alpha  = (job_kind_q == JOB_ALPHA);
  assign setup_chroma = job_chroma_q & ~setup_alpha;
  assign setup_bottom = (job_kind_q == JOB_BOTTOM);
  assign setup_mb_x   = setup_alpha ? alpha_mb_x : job_x_q;
  assign setup_mb_y   = setup_alpha ? alpha_mb_y : job_y_q;

  assign plane_width  = setup_chroma ? {2'b00, chroma_width_q} : {1'b0, cfg.width};
  assign plane_height = setup_chroma ? {1'b0, chroma_height_q} : {1'b0, cfg.height};

  always_comb begin
    if (setup_chroma) begin
      first_row = {2'b00, setup_mb_y, setup_bottom, 2'b00};
      first_col = {5'b00000, setup_mb_x, 3'b000};
      max_rows  = 5'd4;
    end else begin
      first_row = {1'b0, setup_mb_y, setup_bottom, setup_bottom, 2'b00};
      first_col = {4'b0000, setup_mb_x, 4'b0000};
      max_rows  = setup_alpha ? 5'd16 : (setup_bottom ? 5'd4 : 5'd12);
    end
  end

  assign rows_remaining = {1'b0, plane_height} - {1'b0, first_row};
  assign cols_remaining = {1'b0, plane_width} - {1'b0, first_col};

  always_comb begin
    if (rows_remaining[15] | (rows_remaining == 16'd0))
      setup_rows = 5'd0;
    else if (rows_remaining < {11'd0, max_rows})
      setup_rows = rows_remaining[4:0];
    else
      setup_rows = max_rows;
  end

  always_comb begin
    if (setup_chroma)
      setup_cols = (cols_remaining < 16'd8) ? cols_remaining[4:0] : 5'd8;
    else
      setup_cols = (cols_remaining < 16'd16) ? cols_remaining[4:0] : 5'd16;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (setup_chroma)
        setup_keep[i] = (5'(i % 8) < setup_cols);
      else
        setup_keep[i] = (5'(i) < setup_cols);
    end
  end

  assign buffer_base = 6'(TS_MB_BASE) + {1'b0, job_buffer_q, 3'b000} + {2'b00, job_buffer_q, 2'b00};
  assign strip_base  = 6'(TS_STRIP_BASE) + {3'b000, job_buffer_q[0], 2'b00};

  always_comb begin
    case (job_kind_q)
      JOB_TOP: begin
        setup_addr_a = buffer_base + (job_chroma_q ? 6'd8 : 6'd0);
        setup_addr_b = buffer_base + (job_chroma_q ? 6'd10 : 6'd1);
      end
      JOB_BOTTOM: begin
        setup_addr_a = strip_base + (job_chroma_q ? 6'd2 : 6'd0);
        setup_addr_b = strip_base + (job_chroma_q ? 6'd3 : 6'd1);
      end
      default: begin
        setup_addr_a = 6'(TS_ALPHA_BASE) + {2'b00, alpha_mb_buffer, 3'b000};
        setup_addr_b = 6'(TS_ALPHA_BASE) + {2'b00, alpha_mb_buffer, 3'b001};
      end
    endcase
  end

  assign setup_skip      = (setup_rows == 5'd0);
  assign setup_last_part = setup_alpha | job_chroma_q;
  assign setup_load      = (state_q == PACK_SETUP) & ~setup_skip;

  // rows and tile store reads
  assign row_push         = (state_q == PACK_ROWS) & pix_ready;
  assign packet_end       = row_push & (rows_left_q == 5'd1);
  assign group_end        = row_push & (row_q == 2'd3) & ~packet_end;
  assign issue_next_group = group_end & ~prefetched_q;

  // The next group's first word is read with the second or third row of a
  // group that has a next one, and its second word with the fourth row, so
  // the words land as the fourth row leaves. If the fourth row has not left
  // when the first word lands, that word is dropped and read again after it.
  assign prefetch_a    = row_push & ~prefetched_q &
                         (((row_q == 2'd1) & (rows_left_q > 5'd3)) | ((row_q == 2'd2) & (rows_left_q > 5'd2)));
  assign prefetch_drop = capture_a_late_q & (state_q == PACK_ROWS) & ~((row_q == 2'd3) & pix_ready);

  // A packet's first word is read from its set-up cycle on, and the second
  // while the header beat waits.
  assign read_a  = setup_load | ((state_q == PACK_HEAD) & ~prefetched_q) | (state_q == PACK_READ_A)
                 | issue_next_group | prefetch_a;
  assign read_b  = (state_q == PACK_READ_B) | ((state_q == PACK_HEAD) & prefetched_q) | (group_end & prefetched_q);
  assign tile_req  = read_a | read_b;

  always_comb begin
    if (state_q == PACK_SETUP)
      tile_addr = setup_addr_a;
    else if (read_b && state_q == PACK_ROWS)
      tile_addr = addr_b_q + {3'b000, group_q + 2'd1, 1'b0};
    else if (read_b)
      tile_addr = addr_b_q + {3'b000, group_q, 1'b0};
    else if (state_q == PACK_ROWS)
      tile_addr = addr_a_q + {3'b000, group_q + 2'd1, 1'b0};
    else
      tile_addr = addr_a_q + {3'b000, group_q, 1'b0};
  end

  // The header state reads its second word again each cycle that the header
  // waits, so only the read in the cycle that the header leaves releases the
  // job. A second word read with the fourth row counts that row as still to send.
  assign release_job = ((state_q == PACK_SETUP) & setup_skip & setup_last_part) |
                       (read_b & tile_gnt & last_part_q & ((state_q != PACK_HEAD) | pix_ready) &
                        (rows_left_q <= ((state_q == PACK_ROWS) ? 5'd5 : 5'd4)));

  // control
  always_ff @(posedge gclk) begin
    if (rst) begin
      state_q         <= PACK_IDLE;
      status_kind_q   <= STATUS_RESET;
      job_active_q    <= 1'b0;
      counting_q      <= 1'b0;
      done_due_q      <= 1'b0;
      hdr_error_q     <= 1'b0;
      reset_pending_q <= 1'b1;
      capture_a_q     <= 1'b0;
      capture_b_q     <= 1'b0;
      capture_a_late_q <= 1'b0;
      capture_b_late_q <= 1'b0;
      prefetched_q    <= 1'b0;
      buf_free_q      <= 1'b0;
      strip_free_q    <= 1'b0;
      alpha_free_q    <= 1'b0;
    end else begin
      // tile store data is valid two cycles after the grant
      capture_a_q  <= read_a & tile_gnt;
      capture_b_q  <= read_b & tile_gnt;
      capture_a_late_q <= capture_a_q;
      capture_b_late_q <= capture_b_q;

      if ((prefetch_a | setup_load | ((state_q == PACK_HEAD) & ~prefetched_q & ~pix_ready)) & tile_gnt)
        prefetched_q <= 1'b1;
      else if (group_end | prefetch_drop | ((state_q == PACK_HEAD) & pix_ready))
        prefetched_q <= 1'b0;
      buf_free_q   <= release_job & (job_kind_q == JOB_TOP);
      strip_free_q <= release_job & (job_kind_q == JOB_BOTTOM);
      alpha_free_q <= release_job & (job_kind_q == JOB_ALPHA);

      if (frame_start) begin
        counting_q  <= 1'b1;
        done_due_q  <= 1'b0;
        hdr_error_q <= 1'b0;
      end
      if (hdr_error_valid) begin
        hdr_error_q <= 1'b1;
        done_due_q  <= 1'b1;
      end

      case (state_q)
        PACK_IDLE: begin
          if (reset_pending_q) begin
            status_kind_q <= STATUS_RESET;
            state_q       <= PACK_STATUS;
          end else if (idle_request) begin
            status_kind_q <= STATUS_REQUEST;
            state_q       <= PACK_STATUS;
          end else if (idle_query) begin
            status_kind_q <= STATUS_CAPABILITY;
            state_q       <= PACK_STATUS;
          end else if (idle_packet) begin
            state_q       <= PACK_SETUP;
          end else if (idle_emit) begin
            job_chroma_q <= 1'b0;
            case (emit.kind)
              EMIT_ROWS_TOP: begin
                job_active_q <= 1'b1;
                job_kind_q   <= JOB_TOP;
              end
              EMIT_ROWS_BOTTOM: begin
                job_active_q <= 1'b1;
                job_kind_q   <= JOB_BOTTOM;
              end
              EMIT_STEP_END: begin
                job_active_q <= cfg.alpha_on;
                job_kind_q   <= JOB_ALPHA;
              end
              default: begin
                done_due_q   <= 1'b1;
              end
            endcase
          end else if (idle_done) begin
            status_kind_q <= STATUS_DONE;
            counting_q    <= 1'b0;
            state_q       <= PACK_STATUS;
          end
        end

        PACK_STATUS: begin
          if (pix_ready) begin
            state_q <= PACK_IDLE;
            if (status_kind_q == STATUS_RESET)
              reset_pending_q <= 1'b0;
            if (status_kind_q == STATUS_DONE)
              done_due_q <= 1'b0;
          end
        end

        PACK_SETUP: begin
          if (setup_skip) begin
            state_q <= PACK_IDLE;
            if (setup_last_part)
              job_active_q <= 1'b0;
          end else begin
            state_q <= PACK_HEAD;
          end
          if (setup_skip & ~setup_last_part)
            job_chroma_q <= 1'b1;
        end

        PACK_HEAD: begin
          if (pix_ready & tile_gnt & prefetched_q)
            state_q <= PACK_WAIT;
          else if (pix_ready & (tile_gnt | prefetched_q))
            state_q <= PACK_READ_B;
          else if (pix_ready)
            state_q <= PACK_READ_A;
        end

        PACK_READ_A: begin
          if (tile_gnt)
            state_q <= PACK_READ_B;
        end

        PACK_READ_B: begin
          if (tile_gnt)
            state_q <= PACK_WAIT;
        end

        PACK_WAIT: begin
          state_q <= PACK_LOAD;
        end

        PACK_LOAD: begin
          state_q <= PACK_ROWS;
        end

        default: begin
          if (packet_end) begin
            state_q <= PACK_IDLE;
            if (last_part_q)
              job_active_q <= 1'b0;
            else
              job_chroma_q <= 1'b1;
          end else if (group_end & tile_gnt & prefetched_q) begin
            state_q <= PACK_WAIT;
          end else if (group_end & (tile_gnt | prefetched_q)) begin
            state_q <= PACK_READ_B;
          end else if (group_end) begin
            state_q <= PACK_READ_A;
          end
        end
      endcase
    end
  end

  // job and packet fields
  always_ff @(posedge gclk) begin
    if (idle_emit & (state_q == PACK_IDLE)) begin
      job_buffer_q <= emit.buffer;
      job_x_q      <= emit.mb_x;
      job_y_q      <= emit.mb_y;
    end

    if (setup_load) begin
      rows_left_q <= setup_rows;
      group_q     <= 2'd0;
      row_q       <= 2'd0;
    end else if (row_push) begin
      rows_left_q <= rows_left_q - 5'd1;
      row_q       <= row_q + 2'd1;
      if (row_q == 2'd3)
        group_q <= group_q + 2'd1;
    end

    chroma_width_q  <= 13'((cfg.width + 14'd1) >> 1);
    chroma_height_q <= 14'(cfg.height >> 1) + 14'(cfg.height[0]);
  end

  always_ff @(posedge packet_clk) begin
    head_type_q <= setup_alpha ? PKT_PIX_A : (setup_chroma ? PKT_PIX_UV : PKT_PIX_Y);
    head_x_q    <= {1'b0, first_col};
    head_y_q    <= {1'b0, first_row};
    head_rows_q <= setup_rows;
    keep_q      <= setup_keep;
    addr_a_q    <= setup_addr_a;
    addr_b_q    <= setup_addr_b;
    last_part_q <= setup_last_part;
  end

  always_ff @(posedge word_a_clk) begin
    word_a_q <= tile_rdata;
  end

  always_ff @(posedge word_b_clk) begin
    word_b_q <= tile_rdata;
  end

  // frame counters and reset status
  always_ff @(posedge gclk) begin
    if (frame_start) begin
      cycles_q   <= '0;
      mb_count_q <= '0;
    end else begin
      if (counting_q)
        cycles_q <= cycles_q + 32'd1;
      if (idle_emit & (state_q == PACK_IDLE) & (emit.kind == EMIT_STEP_END))
        mb_count_q <= mb_count_q + 1'b1;
    end

    if (hdr_error_valid)
      hdr_code_q <= hdr_error_code;

    if (rst) begin
      reset_core_q   <= reset_by_core;
      reset_fabric_q <= reset_by_fabric;
    end
  end

  // beats
  assign error_code = hdr_error_q ? hdr_code_q : (alpha_error ? ERR_ALPHA_FRAME : ERR_NONE);

  always_comb begin
    status_beat = '0;
    case (status_kind_q)
      STATUS_RESET: begin
        status_beat[7:0] = PKT_RESET;
        status_beat[8]   = reset_core_q;
        status_beat[9]   = reset_fabric_q;
      end
      STATUS_REQUEST: begin
        status_beat[7:0]   = PKT_REQUEST;
        status_beat[15:8]  = req_tag;
        status_beat[23:16] = req_length;
        status_beat[31:24] = req_frame;
        status_beat[63:32] = req_offset;
      end
      STATUS_CAPABILITY: begin
        status_beat[7:0]   = PKT_CAPABILITY;
        status_beat[15:8]  = 8'(LANES);
        status_beat[31:16] = 16'(MAX_WIDTH);
      end
      default: begin
        status_beat[7:0]   = PKT_FRAME_DONE;
        status_beat[15:8]  = error_code;
        status_beat[16]    = warning | (first_warning & ~hdr_error_q);
        status_beat[31:24] = unknown_packets;
        status_beat[63:32] = 32'(mb_count_q);
        status_beat[95:64] = cycles_q;
      end
    endcase
  end

  assign header_beat = {72'd0, 3'b000, head_rows_q, head_y_q, head_x_q, 8'h00, head_type_q};

  always_comb begin
    case (row_q)
      2'd0:    row_beat = {word_b_q[63:0], word_a_q[63:0]};
      2'd1:    row_beat = {word_b_q[127:64], word_a_q[127:64]};
      2'd2:    row_beat = {word_b_q[191:128], word_a_q[191:128]};
      default: row_beat = {word_b_q[255:192], word_a_q[255:192]};
    endcase
  end

  assign pix_valid = (state_q == PACK_STATUS) | (state_q == PACK_HEAD) | (state_q == PACK_ROWS);

  always_comb begin
    case (state_q)
      PACK_STATUS: begin
        pix_data = status_beat;
        pix_keep = 16'hffff;
        pix_user = 4'b0011;
        pix_last = 1'b1;
      end
      PACK_HEAD: begin
        pix_data = header_beat;
        pix_keep = 16'hffff;
        pix_user = 4'b0001;
        pix_last = 1'b0;
      end
      default: begin
        pix_data = row_beat;
        pix_keep = keep_q;
        pix_user = 4'b0000;
        pix_last = (rows_left_q == 5'd1);
      end
    endcase
  end

  assign buf_free   = buf_free_q;
  assign strip_free = strip_free_q;
  assign alpha_free = alpha_free_q;

endmodule
