// Input parser unit bench, checked against expectations from the model, with late and stray answers
`timescale 1ns / 1ps

module tb_input_parser;
  import harissa_pkg::*;

  localparam int MAX_FRAME = 1 << 18;
  localparam int MAX_MBS   = 1 << 14;
  localparam int TIMEOUT   = 4000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // expectations
  logic [7:0]  frame_bytes  [MAX_FRAME];
  logic [63:0] info         [10];
  logic [87:0] prob_expect  [96];
  logic [63:0] parts_expect [8];
  logic [53:0] dequant_expect  [4];
  logic [15:0] strength_expect [8];
  logic [88:0] modes_expect [MAX_MBS];

  int unsigned frame_length;
  int unsigned error_expect;
  int unsigned mb_count;
  int unsigned parts_count;

  // DUT ports
  logic        cmp_valid;
  logic        cmp_ready;
  logic [63:0] cmp_data;
  logic [7:0]  cmp_keep;
  logic        cmp_last;
  logic        frame_start;
  logic        frame_done;
  frame_cfg_t  cfg;
  logic        cfg_valid;
  logic        hdr_error_valid;
  logic [7:0]  hdr_error_code;
  logic [7:0]  unknown_packets;
  logic        query_valid;
  logic        query_ready;
  logic        tok_data_valid;
  logic        tok_data_ready;
  logic [63:0] tok_data;
  logic [7:0]  tok_data_keep;
  logic        tok_data_last;
  logic        tok_data_buffer;
  logic        tok_req_valid;
  logic        tok_req_ready;
  logic [31:0] tok_req_offset;
  logic [6:0]  tok_req_length;
  logic        tok_req_buffer;
  logic        req_valid;
  logic        req_ready;
  logic [7:0]  req_tag;
  logic [7:0]  req_length;
  logic [7:0]  req_frame;
  logic [31:0] req_offset;
  logic        prob_wr_valid;
  logic [6:0]  prob_wr_addr;
  logic [87:0] prob_wr_data;
  logic [7:0][31:0]            part_offset;
  logic [7:0][31:0]            part_size;
  dequant_t [3:0]              dequant;
  filter_strength_t [3:0][1:0] fstrength;
  logic        mode_valid;
  logic        mode_ready;
  mb_mode_t    mode;
  logic        actx_req;
  logic        actx_gnt;
  logic        actx_we;
  logic [7:0]  actx_addr;
  logic [31:0] actx_wdata;
  logic [31:0] actx_rdata;

  logic        tok_actx_req;
  logic        tok_actx_gnt;
  logic        tok_actx_we;
  logic [7:0]  tok_actx_addr;
  logic [31:0] tok_actx_wdata;
  logic [31:0] tok_actx_rdata;
  logic        mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  input_parser u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cmp_valid       (cmp_valid),
    .cmp_ready       (cmp_ready),
    .cmp_data        (cmp_data),
    .cmp_keep        (cmp_keep),
    .cmp_last        (cmp_last),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .hdr_error_valid (hdr_error_valid),
    .hdr_error_code  (hdr_error_code),
    .unknown_packets (unknown_packets),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .tok_data_valid  (tok_data_valid),
    .tok_data_ready  (tok_data_ready),
    .tok_data        (tok_data),
    .tok_data_keep   (tok_data_keep),
    .tok_data_last   (tok_data_last),
    .tok_data_buffer (tok_data_buffer),
    .tok_req_valid   (tok_req_valid),
    .tok_req_ready   (tok_req_ready),
    .tok_req_offset  (tok_req_offset),
    .tok_req_length  (tok_req_length),
    .tok_req_buffer  (tok_req_buffer),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_length      (req_length),
    .req_frame       (req_frame),
    .req_offset      (req_offset),
    .prob_wr_valid   (prob_wr_valid),
    .prob_wr_addr    (prob_wr_addr),
    .prob_wr_data    (prob_wr_data),
    .part_offset     (part_offset),
    .part_size       (part_size),
    .dequant         (dequant),
    .fstrength       (fstrength),
    .mode_valid      (mode_valid),
    .mode_ready      (mode_ready),
    .mode            (mode),
    .actx_req        (actx_req),
    .actx_gnt        (actx_gnt),
    .actx_we         (actx_we),
    .actx_addr       (actx_addr),
    .actx_wdata      (actx_wdata),
    .actx_rdata      (actx_rdata)
  );

  above_ctx_arbiter u_arbiter (
    .tok_req      (tok_actx_req),
    .tok_gnt      (tok_actx_gnt),
    .tok_we       (tok_actx_we),
    .tok_addr     (tok_actx_addr),
    .tok_wdata    (tok_actx_wdata),
    .tok_rdata    (tok_actx_rdata),
    .parser_req   (actx_req),
    .parser_gnt   (actx_gnt),
    .parser_we    (actx_we),
    .parser_addr  (actx_addr),
    .parser_wdata (actx_wdata),
    .parser_rdata (actx_rdata),
    .mem_ce       (mem_ce),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .mem_rdata    (mem_rdata)
  );

  sram_256x32 u_above_ctx (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // run state
  int errors;
  int pass_index;
  bit eager;
  bit frame_active;
  bit frame_over;
  int prob_count;
  int mode_count;
  int query_count;
  longint cycle;
  longint modes_first_cycle;
  longint modes_last_cycle;
  bit tables_checked;
  bit error_seen;
  bit config_queued;
  int frame_starts;
  bit done_request;
  logic [7:0] frame_number;
  logic [7:0] frame_number_base;
  int unknown_sent;
  int stray_sent;
  int stale_sent;

  always @(posedge clk) begin
    if (frame_start)
      frame_starts <= frame_starts + 1;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d: %s", cycle, text);
  endtask

  // compressed stream: whole packets are queued, so they never interleave
  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  beat_t beats [$];

  task automatic queue_beat(input logic [63:0] data, input logic [7:0] keep, input logic last);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beats.push_back(beat);
  endtask

  // Stimulus changes on the falling edge; handshakes are sampled on the rising edge.
  logic cmp_taken;

  always @(posedge clk)
    cmp_taken <= cmp_valid && cmp_ready;

  initial begin
    cmp_valid = 1'b0;
    cmp_data  = '0;
    cmp_keep  = '0;
    cmp_last  = 1'b0;
  end

  always @(negedge clk) begin
    if (cmp_taken)
      void'(beats.pop_front());
    if (!cmp_valid || cmp_taken) begin
      if (beats.size() > 0 && (eager || $urandom_range(3) != 0)) begin
        cmp_valid = 1'b1;
        cmp_data  = beats[0].data;
        cmp_keep  = beats[0].keep;
        cmp_last  = beats[0].last;
      end else begin
        cmp_valid = 1'b0;
      end
    end
  end

  // host: requests are answered in order after a random delay
  typedef struct {
    int tag;
    int offset;
    int length;
    int frame;
  } request_t;

  request_t requests [$];
  request_t stale_requests [$];
  request_t token_expect [$];
  int answers_owed;
  int epoch;

  // The packer takes no request in the cycle in which it queues frame done.
  always @(negedge clk) begin
    frame_done <= done_request;
    req_ready  <= !done_request && (eager || $urandom_range(1) == 0);
  end

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      request_t request;
      request.tag    = int'(req_tag);
      request.offset = int'(req_offset);
      request.length = int'(req_length);
      request.frame  = int'(req_frame);
      if (req_frame != frame_number)
        fail($sformatf("request of frame %0d in frame %0d", req_frame, frame_number));
      if (request.length < 1 || request.length > 64)
        fail($sformatf("request length %0d", request.length));
      if (request.offset + request.length > int'(frame_length))
        fail($sformatf("request past the frame: tag %0d offset %0d length %0d", request.tag, request.offset, request.length));
      if (!frame_active)
        fail("request outside a frame");
      requests.push_back(request);
      answers_owed++;
    end
  end

  task automatic queue_answer(input request_t request);
    logic [63:0] data;
    logic [7:0]  keep;
    queue_beat({request.offset[31:0], request.frame[7:0], request.length[7:0], request.tag[7:0], PKT_DATA}, 8'hff, 1'b0);
    for (int base = 0; base < request.length; base += 8) begin
      data = '0;
      keep = '0;
      for (int k = 0; k < 8 && base + k < request.length; k++) begin
        data[8*k +: 8] = frame_bytes[request.offset + base + k];
        keep[k] = 1'b1;
      end
      queue_beat(data, keep, base + 8 >= request.length);
    end
  endtask

  // A stray data packet: a garbage answer under any tag and frame number.
  task automatic queue_stray(input int tag, input logic [7:0] number);
    int beats;
    beats = $urandom_range(4, 1);
    queue_beat({32'd0, number, 8'(8 * beats), 8'(tag), PKT_DATA}, 8'hff, 1'b0);
    for (int k = 0; k < beats; k++)
      queue_beat({$urandom, $urandom}, 8'hff, k == beats - 1);
    stray_sent++;
  endtask

  // Requests are answered in order. Answers still owed at a reset are held back and sent just ahead of the
  // answer to the next frame's first request, where a stale answer does the most harm.
  initial begin
    forever begin
      @(posedge clk);
      if (requests.size() > 0) begin
        request_t request;
        int request_epoch;
        request = requests.pop_front();
        request_epoch = epoch;
        repeat (eager ? 10 : $urandom_range(80, 2)) @(posedge clk);
        if (request_epoch != epoch) begin
          stale_requests.push_back(request);
          continue;
        end
        if (request.frame == int'(frame_number)) begin
          while (stale_requests.size() > 0) begin
            queue_answer(stale_requests.pop_front());
            stale_sent++;
          end
        end
        if (!eager && $urandom_range(7) == 0 && frame_active) begin
          queue_beat({56'd0, 8'h55}, 8'hff, 1'b0);
          queue_beat(64'd1, 8'hff, 1'b0);
          queue_beat(64'd2, 8'h0f, 1'b1);
          unknown_sent++;
          queue_beat({24'd0, frame_number, 16'd1, 8'd5, PKT_DATA}, 8'hff, 1'b0);
          queue_beat(64'd3, 8'h01, 1'b1);
        end
        if (!eager && $urandom_range(5) == 0 && frame_active)
          queue_stray($urandom_range(2), frame_number ^ 8'(1 << $urandom_range(7)));
        if (request.frame != int'(frame_number) || !frame_active)
          stale_sent++;
        queue_answer(request);
        answers_owed--;
      end
    end
  end

  // stand-in token decoder: requests, answers and above-context traffic
  int token_requests;
  int token_outstanding;
  int token_beat;
  logic [31:0] shadow [128];

  always @(negedge clk)
    tok_data_ready <= eager || $urandom_range(3) != 0;

  logic tok_req_taken;

  always @(posedge clk)
    tok_req_taken <= tok_req_valid && tok_req_ready;

  initial
    tok_req_valid = 1'b0;

  always @(negedge clk) begin
    if (tok_req_taken || rst)
      tok_req_valid = 1'b0;
    if (!tok_req_valid && cfg_valid && frame_active && token_requests < 6 && token_outstanding < 2 && $urandom_range(30) == 0) begin
      request_t request;
      request.tag    = 1 + int'($urandom_range(1));
      request.length = 1 + int'($urandom_range(frame_length > 64 ? 63 : frame_length - 1));
      request.offset = int'($urandom_range(frame_length - request.length));
      request.frame  = int'(frame_number);
      token_expect.push_back(request);
      token_requests++;
      token_outstanding++;
      tok_req_valid  = 1'b1;
      tok_req_offset = request.offset;
      tok_req_length = request.length[6:0];
      tok_req_buffer = request.tag == 2;
    end
  end

  // Like the token decoder, the stand-in forgets the answers it is owed when a frame starts.
  always @(posedge clk) begin
    if (frame_start) begin
      token_expect.delete();
      token_outstanding = 0;
      token_beat <= 0;
    end
    if (tok_data_valid && tok_data_ready) begin
      if (token_expect.size() == 0) begin
        fail("token data without a request");
      end else begin
        for (int k = 0; k < 8; k++) begin
          int index;
          index = token_expect[0].offset + token_beat * 8 + k;
          if (token_beat * 8 + k < token_expect[0].length) begin
            if (!tok_data_keep[k] || tok_data[8*k +: 8] != frame_bytes[index])
              fail($sformatf("token data byte %0d", index));
          end else if (tok_data_keep[k]) begin
            fail("token data keep past the answer");
          end
        end
        if (tok_data_buffer != (token_expect[0].tag == 2))
          fail("token data buffer");
        if (tok_data_last != (token_beat * 8 + 8 >= token_expect[0].length))
          fail("token data last");
        token_beat <= tok_data_last ? 0 : token_beat + 1;
        if (tok_data_last) begin
          void'(token_expect.pop_front());
          token_outstanding--;
        end
      end
    end
  end

  logic       tok_read_wait;
  logic [6:0] tok_read_addr;

  always @(negedge clk) begin
    if (!tok_actx_req || tok_actx_gnt) begin
      tok_actx_req   <= !rst && $urandom_range(2) == 0;
      tok_actx_we    <= $urandom_range(1) == 0;
      tok_actx_addr  <= {1'b0, 7'($urandom_range(127))};
      tok_actx_wdata <= $urandom;
    end
  end

  always @(posedge clk) begin
    tok_read_wait <= tok_actx_req && tok_actx_gnt && !tok_actx_we;
    tok_read_addr <= tok_actx_addr[6:0];
    if (tok_actx_req && tok_actx_gnt && tok_actx_we)
      shadow[tok_actx_addr[6:0]] <= tok_actx_wdata;
    if (tok_read_wait && tok_actx_rdata != shadow[tok_read_addr])
      fail($sformatf("token above-context word %0d", tok_read_addr));
    if (actx_req && actx_gnt && !actx_addr[7])
      fail("parser access below word 128");
    if (tok_actx_req && actx_gnt)
      fail("parser granted over the token decoder");
  end

  // status query answer
  always @(negedge clk)
    query_ready <= query_valid && $urandom_range(5) == 0;

  always @(posedge clk) begin
    if (query_valid && query_ready)
      query_count++;
  end

  // probability writes
  always @(posedge clk) begin
    if (prob_wr_valid) begin
      if (cfg_valid)
        fail("probability write while cfg_valid is high");
      if (int'(prob_wr_addr) != prob_count)
        fail($sformatf("probability write address %0d, expected %0d", prob_wr_addr, prob_count));
      else if (prob_wr_data != prob_expect[prob_count])
        fail($sformatf("probability context %0d: %h, expected %h", prob_count, prob_wr_data, prob_expect[prob_count]));
      prob_count++;
    end
  end

  // frame tables, when cfg_valid rises
  logic cfg_valid_q;

  always @(posedge clk)
    cfg_valid_q <= cfg_valid;

  always @(posedge clk) begin
    if (cfg_valid && !cfg_valid_q && !tables_checked && frame_active) begin
      tables_checked <= 1'b1;
      if (error_expect != 0)
        fail("cfg_valid on a bad frame");
      if (prob_count != 96)
        fail($sformatf("%0d probability writes before cfg_valid", prob_count));
      if (cfg.width != info[4][13:0] || cfg.height != info[5][13:0])
        fail("image size");
      if (cfg.mb_cols_m1 != info[6][6:0] || cfg.mb_rows_m1 != info[7][9:0])
        fail("MB counts");
      if (cfg.log2_parts != info[8][1:0] || cfg.filter_simple != info[9][0])
        fail("partitions or filter type");
      if (cfg.alpha_on != 1'b1 || cfg.alpha_method != 2'd2)
        fail("alpha fields");
      for (int k = 0; k < int'(parts_count); k++) begin
        if (part_offset[k] != parts_expect[k][63:32] || part_size[k] != parts_expect[k][31:0])
          fail($sformatf("partition %0d: %0d + %0d, expected %0d + %0d", k, part_offset[k], part_size[k],
                         parts_expect[k][63:32], parts_expect[k][31:0]));
      end
      for (int s = 0; s < 4; s++) begin
        if (dequant[s] != dequant_expect[s])
          fail($sformatf("dequant of segment %0d: %h, expected %h", s, dequant[s], dequant_expect[s]));
        for (int b = 0; b < 2; b++) begin
          if (fstrength[s][b] != strength_expect[2 * s + b])
            fail($sformatf("filter strength %0d/%0d: %h, expected %h", s, b, fstrength[s][b], strength_expect[2 * s + b]));
        end
      end
    end
  end

  // MB records
  always @(negedge clk)
    mode_ready <= eager || $urandom_range(2) == 0;

  always @(posedge clk) begin
    if (mode_valid && mode_ready) begin
      if (mode_count == 0)
        modes_first_cycle <= cycle;
      modes_last_cycle <= cycle;
      if (mode_count >= int'(mb_count))
        fail("MB record past the last MB");
      else if (mode != modes_expect[mode_count])
        fail($sformatf("MB %0d: %h, expected %h", mode_count, mode, modes_expect[mode_count]));
      mode_count++;
    end
  end

  // header errors
  always @(posedge clk) begin
    if (hdr_error_valid) begin
      error_seen <= 1'b1;
      if (error_expect == 0)
        fail($sformatf("header error %0d on a good frame", hdr_error_code));
      else if (int'(hdr_error_code) != error_expect)
        fail($sformatf("header error %0d, expected %0d", hdr_error_code, error_expect));
    end
  end

  // A reset in mid-frame drops everything in flight, as the stream interface
  // does, and offers the next configuration in the first cycle after it.
  task automatic reset_in_frame();
    @(negedge clk);
    rst = 1'b1;
    frame_active = 1'b0;
    epoch++;
    beats.delete();
    foreach (requests[k])
      stale_requests.push_back(requests[k]);
    requests.delete();
    token_expect.delete();
    answers_owed      = 0;
    token_outstanding = 0;
    token_beat        = 0;
    cmp_valid         = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // Every pass has its own frame number, so that no late answer can match a later frame.
  function automatic logic [7:0] number_of(input int pass);
    return frame_number_base + 8'(61 * pass);
  endfunction

  task automatic queue_config(input int pass);
    queue_beat({frame_length[31:0], number_of(pass), 13'd0, 1'b1, 2'd2, PKT_CONFIG}, 8'hff, 1'b1);
  endtask

  task automatic frame_done_pulse();
    @(posedge clk);
    #0.1;
    frame_active = 1'b0;
    done_request = 1'b1;
    @(posedge clk);
    #0.1;
    done_request = 1'b0;
  endtask

  // one frame; with early_done the frame ends once parsed, with answers still owed
  task automatic run_frame(input int reset_after, input bit early_done);
    longint start_cycle;
    longint parse_cycle;
    int delay;

    prob_count     = 0;
    mode_count     = 0;
    query_count    = 0;
    token_requests = 0;
    tables_checked = 1'b0;
    error_seen     = 1'b0;
    unknown_sent   = 0;

    // a stray answer under the last frame's number, before or after the configuration
    if (!eager)
      queue_stray($urandom_range(2), frame_number);

    frame_active = 1'b1;
    frame_number = number_of(pass_index);
    if (!config_queued)
      queue_config(pass_index);
    config_queued = 1'b0;
    start_cycle = cycle;
    if (!eager) begin
      delay = $urandom_range(400, 10);
      repeat (delay) @(posedge clk);
      queue_beat({56'd0, PKT_QUERY}, 8'hff, 1'b1);
      queue_beat({56'd0, 8'h07}, 8'hff, 1'b1);
    end

    while (!(error_expect != 0 && error_seen) && !(error_expect == 0 && mode_count == int'(mb_count))) begin
      @(posedge clk);
      if (reset_after > 0 && cycle - start_cycle >= longint'(reset_after) && answers_owed > 0) begin
        reset_in_frame();
        $display("frame pass %0d: reset after %0d cycles, %0d probability writes, %0d MBs", pass_index,
                 reset_after, prob_count, mode_count);
        return;
      end
      if (cycle - start_cycle > TIMEOUT) begin
        fail($sformatf("timeout: %0d probability writes, %0d MBs", prob_count, mode_count));
        break;
      end
    end
    parse_cycle = cycle;

    if (early_done) begin
      for (int k = 0; k < 2000 && answers_owed == 0; k++)
        @(posedge clk);
      $display("frame pass %0d: frame done once parsed, %0d answers owed", pass_index, answers_owed);
      frame_done_pulse();
      return;
    end

    // the host answers everything it owes before the next frame
    repeat (200) @(posedge clk);
    while (requests.size() > 0 || answers_owed > 0 || beats.size() > 0 || token_expect.size() > 0 || query_valid)
      @(posedge clk);
    repeat (50) @(posedge clk);

    if (error_expect == 0 && mb_count >= 4 && eager && modes_last_cycle - modes_first_cycle > 128 * longint'(mb_count - 1))
      fail("mode parser slower than 128 cycles per MB");
    if (error_expect == 0 && mode_count == int'(mb_count) && mb_count > 0 && eager)
      $display("FIGURE mode_cycles_per_mb %0.1f (%0d MBs, %0d cycles from the first record)",
               real'(modes_last_cycle - modes_first_cycle) / real'(mb_count > 1 ? mb_count - 1 : 1), mb_count,
               modes_last_cycle - modes_first_cycle);
    if (!eager && int'(unknown_packets) != unknown_sent + 1)
      fail($sformatf("%0d unknown packets counted, %0d sent", unknown_packets, unknown_sent + 1));
    if (!eager && query_count != 1)
      fail($sformatf("%0d query answers", query_count));
    if (error_expect == 0 && !tables_checked)
      fail("tables not checked");
    if (error_expect != 0 && cfg_valid)
      fail("cfg_valid high after an error");

    // The next configuration, sent early, is parked until frame done.
    if (pass_index == 0) begin
      int starts;
      starts = frame_starts;
      queue_config(pass_index + 1);
      config_queued = 1'b1;
      repeat (100) @(posedge clk);
      if (frame_starts != starts)
        fail("frame started from the early configuration before frame done");
    end

    frame_done_pulse();
    $display("frame pass %0d: %0d cycles to the end of parsing", pass_index, parse_cycle - start_cycle);
  endtask

  string case_dir;

  initial begin
    errors     = 0;
    frame_starts  = 0;
    config_queued = 1'b0;
    cycle      = 0;
    epoch      = 0;
    done_request = 1'b0;
    frame_number = 8'd0;
    frame_number_base = 8'($urandom);
    unknown_sent = 0;
    stray_sent = 0;
    stale_sent = 0;
    answers_owed = 0;
    token_outstanding = 0;
    token_beat = 0;
    for (int k = 0; k < 128; k++)
      shadow[k] = 32'd0;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: no +case=DIR");
      $finish;
    end
    $readmemh({case_dir, "/frame.hex"}, frame_bytes);
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/prob.hex"}, prob_expect);
    $readmemh({case_dir, "/parts.hex"}, parts_expect);
    $readmemh({case_dir, "/dequant.hex"}, dequant_expect);
    $readmemh({case_dir, "/strength.hex"}, strength_expect);
    $readmemh({case_dir, "/modes.hex"}, modes_expect);
    frame_length = info[0][31:0];
    error_expect = info[1][31:0];
    mb_count     = info[2][31:0];
    parts_count  = info[3][31:0];

    // the above-context memory starts with garbage in the parser's half
    for (int k = 0; k < 256; k++)
      u_above_ctx.u_macro.mem[k] = k < 128 ? 32'd0 : $urandom;

    rst = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // eager, random, reset in mid-frame, frame done with answers owed, then random again
    for (pass_index = 0; pass_index < 5; pass_index++) begin
      eager = pass_index == 0;
      run_frame(pass_index == 2 ? int'($urandom_range(3000, 20)) : 0, pass_index == 3);
    end
    $display("late answers %0d, stray data packets %0d", stale_sent, stray_sent);

    if (errors == 0)
      $display("PASS %s", case_dir);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
