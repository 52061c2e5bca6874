`timescale 1ns/1ps

// Top-level testbench of harissa_idec
module harissa_idec_tb #(
  parameter int LANES = 2
);

  localparam int FRAME_BYTES_MAX = 1 << 20;
  localparam int ALPHA_BYTES_MAX = 1 << 20;
  localparam int PIXEL_BEATS_MAX = 1 << 17;

  // packet types
  localparam logic [7:0] TYPE_CONFIG     = 8'h01;
  localparam logic [7:0] TYPE_DATA       = 8'h02;
  localparam logic [7:0] TYPE_QUERY      = 8'h03;
  localparam logic [7:0] TYPE_UNKNOWN    = 8'h5a;
  localparam logic [7:0] TYPE_ALPHA_ROWS = 8'h12;
  localparam logic [7:0] TYPE_REQUEST    = 8'h20;
  localparam logic [7:0] TYPE_FRAME_DONE = 8'h21;
  localparam logic [7:0] TYPE_CAPABILITY = 8'h22;
  localparam logic [7:0] TYPE_RESET      = 8'h23;

  // reset windows
  localparam int WINDOW_NONE   = 0;
  localparam int WINDOW_CORE   = 1;
  localparam int WINDOW_FABRIC = 2;

  // host stream states
  localparam int STREAM_IDLE    = 0;
  localparam int STREAM_OFFERED = 1;
  localparam int STREAM_OPEN    = 2;

  // Fabric cycles after a reset pin falls before the ports must have closed
  // (two synchroniser stages on each side of the crossing, plus margin).
  localparam int CORE_RESET_GRACE   = 8;
  localparam int FABRIC_RESET_GRACE = 4;

  // Rising edges of clk_fabric after a reset pin falls, after which the ports
  // of the interface's Resets section are closed: tready of both inputs for
  // either pin, and the pixel tvalid for rst_fabric_n. The simulation has no
  // metastability, so the first edge always catches the pin. After a legal
  // rst_core_n pulse the inputs stay closed for CORE_QUIET_EDGES more edges.
  localparam int CLOSE_EDGES      = 2;
  localparam int CORE_QUIET_EDGES = 6;

  // shortest legal rst_core_n pulse, two clk_fabric cycles
  localparam real CORE_RESET_MIN_NS = 4.0;

  // Core cycles from frame done in the engine to its status at the bench
  // port, bounding the cycle count of a frame opened from a parked configuration.
  localparam int DONE_LATENCY_CYCLES = 64;

  // Edges of each clock from time 0 after which the power-on reset has acted
  // (two synchroniser stages and the synchronous reset, plus one).
  localparam int POWER_ON_EDGES = 4;

  // Frame numbers step by an odd amount, so that they run through all 256
  // values. The second frame of a run gets 0 and many get values above 127.
  localparam logic [7:0] FIRST_FRAME_NUMBER = 8'had;
  localparam logic [7:0] FRAME_NUMBER_STEP  = 8'h53;

  // stage budget of the specification, and the mode bins of its test case
  localparam int STAGE_BUDGET_X_LANES = 512;
  localparam int MODE_BINS_PER_MB     = 119;

  // fabric cycles that the host waits in the directed recovery cases
  localparam int HOLD_CYCLES  = 3000;
  localparam int STALL_CYCLES = 300;

  // Mean token bins an MB of tokens_256x64_alpha in the reference model, and
  // the share of a bin a cycle that test=token_rate asks for.
  localparam int TOKEN_RATE_BINS    = 632;
  localparam int TOKEN_RATE_PERCENT = 98;
  localparam int TOKEN_RATE_SLACK_PERCENT = 25;

  // margin of test=bin_rate over its cycle allowance, in percent
  localparam int BIN_RATE_PERCENT = 3;
  localparam int MB_COUNT_MAX = 1 << 16;

  // frames of the last case of test=token_requests
  localparam int TOKEN_REPEATS = 8;

  // Both resets are asserted from time 0, ahead of the first clock edge.
  logic          clk_core = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_fabric_n = 1'b0;

  logic [63:0]   s_axis_cmp_tdata;
  logic [7:0]    s_axis_cmp_tkeep;
  logic          s_axis_cmp_tlast;
  logic          s_axis_cmp_tvalid;
  logic          s_axis_cmp_tready;

  logic [31:0]   s_axis_alpha_tdata;
  logic [3:0]    s_axis_alpha_tkeep;
  logic          s_axis_alpha_tlast;
  logic          s_axis_alpha_tvalid;
  logic          s_axis_alpha_tready;

  logic [127:0]  m_axis_pix_tdata;
  logic [15:0]   m_axis_pix_tkeep;
  logic [3:0]    m_axis_pix_tuser;
  logic          m_axis_pix_tlast;
  logic          m_axis_pix_tvalid;
  logic          m_axis_pix_tready = 1'b0;

  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  // Sign-off runs the design with its own parameters, so LANES reaches the
  // design only in builds that define BENCH_SETS_LANES (make bench-lanes4).
`ifdef BENCH_SETS_LANES
  harissa_idec #(
    .LANES (LANES)
  ) dut (
`else
  harissa_idec dut (
`endif
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .s_axis_cmp_tdata    (s_axis_cmp_tdata),
    .s_axis_cmp_tkeep    (s_axis_cmp_tkeep),
    .s_axis_cmp_tlast    (s_axis_cmp_tlast),
    .s_axis_cmp_tvalid   (s_axis_cmp_tvalid),
    .s_axis_cmp_tready   (s_axis_cmp_tready),
    .s_axis_alpha_tdata  (s_axis_alpha_tdata),
    .s_axis_alpha_tkeep  (s_axis_alpha_tkeep),
    .s_axis_alpha_tlast  (s_axis_alpha_tlast),
    .s_axis_alpha_tvalid (s_axis_alpha_tvalid),
    .s_axis_alpha_tready (s_axis_alpha_tready),
    .m_axis_pix_tdata    (m_axis_pix_tdata),
    .m_axis_pix_tkeep    (m_axis_pix_tkeep),
    .m_axis_pix_tuser    (m_axis_pix_tuser),
    .m_axis_pix_tlast    (m_axis_pix_tlast),
    .m_axis_pix_tvalid   (m_axis_pix_tvalid),
    .m_axis_pix_tready   (m_axis_pix_tready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // clocks
  real    core_period_ns = 1.25;
  longint core_cycles = 0;
  longint fabric_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The fabric clock starts at an odd offset so that its edges never meet the core's.
  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  always @(posedge clk_fabric) fabric_cycles <= fabric_cycles + 1;

  // Every bench process reads the streams as sampled half a fabric cycle
  // before the edge, because a process resumed by the edge may otherwise see
  // outputs that the design has already updated at that edge.
  logic         cmp_valid;
  logic         cmp_ready;
  logic         alpha_valid;
  logic         alpha_ready;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [15:0]  pix_keep;
  logic [3:0]   pix_user;
  logic         pix_last;

  always @(negedge clk_fabric) begin
    cmp_valid <= s_axis_cmp_tvalid;
    cmp_ready <= s_axis_cmp_tready;
    alpha_valid <= s_axis_alpha_tvalid;
    alpha_ready <= s_axis_alpha_tready;
    pix_valid <= m_axis_pix_tvalid;
    pix_ready <= m_axis_pix_tready;
    pix_data <= m_axis_pix_tdata;
    pix_keep <= m_axis_pix_tkeep;
    pix_user <= m_axis_pix_tuser;
    pix_last <= m_axis_pix_tlast;
  end

  // run settings
  string  test_name = "";
  string  vector_dir = "tb/vectors/";
  string  case_names[$];
  int     answer_delay_min = 0;
  int     answer_delay_max = 50;
  int     cmp_gap_percent = 10;
  int     alpha_gap_percent = 10;
  int     ready_low_percent = 0;
  int     cycles_per_mb_limit = 2000;
  int     idle_gap = 0;
  bit     trace = 1'b0;

  // vectors of the loaded case, and the bytes of a closed frame that the host answers late
  logic [7:0]   frame_bytes [0:FRAME_BYTES_MAX-1];
  logic [7:0]   stale_bytes [0:FRAME_BYTES_MAX-1];
  logic [7:0]   alpha_bytes [0:ALPHA_BYTES_MAX-1];
  logic [151:0] pixel_beats [0:PIXEL_BEATS_MAX-1];
  logic [31:0]  meta [0:15];
  string        loaded_case = "";

  // current frame
  string      frame_label = "";
  int         frames_started = 0;
  logic [7:0] frame_number = '0;
  logic [7:0] next_frame_number = FIRST_FRAME_NUMBER;
  int         frame_length = 0;
  bit         frame_alpha = 1'b0;
  int         frame_method = 0;
  int         alpha_beats = 0;
  int         alpha_last_beat = 0;
  int         frame_plane = -1;
  int         expect_beats = 0;
  int         expect_error = 0;
  int         expect_mbs = 0;
  int         expect_warning = 0;
  int         expect_unknown = 0;
  bit         loose_alpha = 1'b0;

  // pixel stream checker
  bit     failed = 1'b0;
  bit     checks_armed = 1'b0;
  bit     frame_open = 1'b0;
  bit     frame_done_seen = 1'b0;
  bit     new_frame_waiting = 1'b0;
  int     beat_index = 0;
  bit     in_packet = 1'b0;
  bit     packet_is_alpha = 1'b0;
  int     reset_window = WINDOW_FABRIC;
  bit     reset_status_due = 1'b1;
  bit     reset_expect_core = 1'b1;
  bit     reset_expect_fabric = 1'b1;
  bit     abort_seen = 1'b0;
  longint reset_start_cycle = 0;
  longint reset_grace = 0;
  longint reset_quiet_last = -1;
  bit     fabric_window_checks = 1'b1;
  int     queries_open = 0;
  int     lanes_reported = 0;
  longint done_cycles_field = 0;
  longint done_mbs_field = 0;
  bit     hold_pending = 1'b0;
  logic [148:0] hold_beat = '0;
  longint deadline = 0;
  string  deadline_reason = "";

  // throughput from alpha packet headers
  bit     measure_alpha = 1'b0;
  int     alpha_headers = 0;
  longint alpha_header_cycles [$];
  longint alpha_first_cycle = 0;
  longint alpha_last_cycle = 0;
  longint alpha_fabric_first = 0;
  longint alpha_fabric_last = 0;
  longint beats_at_first_alpha = 0;
  longint beats_at_last_alpha = 0;
  longint pixel_handshakes = 0;
  longint steady_core_cycles = 0;
  longint steady_mb_steps = 0;
  longint steady_fabric_cycles = 0;
  longint steady_beats = 0;

  // host, compressed stream
  // An answer entry is {bytes of the stale frame, header}.
  logic [64:0] answer_queue [$];
  longint      answer_due [$];
  logic [72:0] control_queue [$];
  bit          host_hold = 1'b0;
  bit          answers_held = 1'b0;
  longint      cmp_pause_until = 0;
  bit          fill_cut_answer = 1'b0;
  int          fabric_resets = 0;
  bit          pixel_hold = 1'b0;
  bit          no_gap_next = 1'b0;
  int          cmp_state = STREAM_IDLE;
  int          cmp_beats_left = 0;
  longint      config_taken_cycle = 0;

  // The configuration of the frame after the open one, sent while the host
  // owes nothing. It opens at the open frame's frame done; ahead_plane is its
  // alpha plane. ahead_opened marks the bench's open frame as one opened that
  // way, and ahead_untaken one whose configuration the port has not yet taken.
  bit          ahead_queued = 1'b0;
  bit          ahead_taken = 1'b0;
  bit          ahead_opened = 1'b0;
  bit          ahead_untaken = 1'b0;
  logic [7:0]  ahead_number = '0;
  int          ahead_plane = -1;
  longint      ahead_config_cycle = 0;
  longint      done_seen_cycle = 0;
  int          frames_done = 0;
  int          parked_requests = 0;

  // requests of the current frame, and answers kept back for a later frame
  int          frame_requests = 0;
  logic [63:0] first_request = '0;
  logic [63:0] last_request = '0;
  longint      withhold_from_offset = -1;
  bit          hold_answers_at_frame_done = 1'b0;
  logic [63:0] stale_answers [$];
  bit          stale_after_request = 1'b0;

  // Requests whose answer has not been taken whole, oldest first. A reset or
  // a hand-over to the stale answers starts a new owed generation, so that an
  // answer already on its way does not retire a request of the next frame.
  logic [63:0] owed_requests [$];
  int          owed_generation = 0;
  logic [63:0] owed_at_done [$];

  // A request is known by its offset, length and tag, and by how many equal
  // requests of its frame came before it, since a restarted buffer may ask
  // for the same bytes again.
  logic [47:0] frame_token_keys [$];
  logic [47:0] last_token_key = '0;
  int          last_token_count = 0;
  logic [47:0] withhold_key = '0;
  int          withhold_count = 0;

  // host, alpha stream
  // A queued beat is {tlast, data}. A plane is queued when its configuration
  // packet is taken, and the host sends the queue in order unless alpha_hold
  // is set. alpha_taken counts the beats taken of the plane in progress.
  logic [32:0] alpha_queue [$];
  bit          alpha_hold = 1'b0;
  int          alpha_state = STREAM_IDLE;
  int          alpha_planes_queued = 0;
  int          alpha_planes_done = 0;
  int          alpha_taken = 0;

  // The simulation runs on to the end of the time step after $finish, so a
  // failure is latched and later lines must not print a pass.
  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("%t fabric cycle %0d: test %s, frame %0d number %0d (%s), pixel beat %0d: %s",
             $realtime, fabric_cycles, test_name, frames_started, frame_number, frame_label, beat_index, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic note(input string text);
    if (!failed) $display("%s", text);
  endtask

  function automatic int random_gap(input int percent);
    if ($urandom_range(99) < percent) return $urandom_range(4, 1);
    return 0;
  endfunction

  function automatic string open_or_closed(input bit open);
    if (open) return "open";
    return "closed";
  endfunction

  task automatic watch(input longint cycles, input string reason);
    deadline = fabric_cycles + cycles;
    deadline_reason = reason;
  endtask

  // vectors
  task automatic load_case(input string name);
    string base;
    int    file;
    base = {vector_dir, name};
    file = $fopen({base, ".meta.hex"}, "r");
    if (file == 0) fail({"no vectors for case ", name, " in ", vector_dir});
    $fclose(file);
    for (int i = 0; i < 16; i++) meta[i] = '0;
    $readmemh({base, ".meta.hex"}, meta);
    $readmemh({base, ".frame.hex"}, frame_bytes);
    $readmemh({base, ".alpha.hex"}, alpha_bytes);
    if (meta[6] != 0) $readmemh({base, ".pix.hex"}, pixel_beats);
    if (meta[0] == 0 || meta[0] > FRAME_BYTES_MAX || meta[5] > ALPHA_BYTES_MAX || meta[6] > PIXEL_BEATS_MAX)
      fail({"case ", name, " is larger than the bench memories"});
    if (meta[3] != 0 && (meta[5] == 0 || meta[5] % 4 != 0))
      fail({"case ", name, " has an alpha plane that is not whole beats"});
    loaded_case = name;
  endtask

  task automatic plane_beats(input string name, output int beats);
    if (name != loaded_case) load_case(name);
    beats = meta[5] / 4;
  endtask

  // frame sequence
  // A frame whose alpha plane is sent beats_short beats short gets its tlast
  // early and ends with the alpha framing error.
  task automatic begin_frame(input string name, input int beats_short);
    logic [63:0] config_beat;

    // idle time after a frame done (+idle_gap, in fabric cycles)
    if (frame_done_seen && !reset_status_due) repeat (idle_gap) @(posedge clk_fabric);

    if (name != loaded_case) load_case(name);
    frames_started++;
    frame_number = next_frame_number;
    next_frame_number = next_frame_number + FRAME_NUMBER_STEP;
    frame_label = name;
    frame_length = meta[0];
    frame_alpha = meta[3] != 0;
    frame_method = meta[4];
    alpha_beats = meta[5] / 4;
    alpha_last_beat = alpha_beats - 1;
    frame_plane = -1;
    expect_beats = meta[6];
    expect_error = meta[7];
    expect_mbs = meta[8];
    expect_warning = meta[9];
    expect_unknown = 0;
    loose_alpha = 1'b0;
    if (beats_short != 0) begin
      if (!frame_alpha || beats_short >= alpha_beats) fail({"case ", name, " has no alpha plane to cut short"});
      alpha_last_beat = alpha_beats - 1 - beats_short;
      expect_error = 4;
      loose_alpha = 1'b1;
      frame_label = $sformatf("%s, alpha tlast %0d beats early", name, beats_short);
    end
    frame_done_seen = 1'b0;
    alpha_headers = 0;
    alpha_header_cycles.delete();
    frame_requests = 0;
    frame_token_keys.delete();
    last_token_count = 0;
    if (reset_status_due) begin
      new_frame_waiting = 1'b1;
    end else begin
      frame_open = 1'b1;
      beat_index = 0;
      in_packet = 1'b0;
    end
    config_beat = {frame_length[31:0], frame_number, 13'd0, frame_alpha, frame_method[1:0], TYPE_CONFIG};
    control_queue.push_back({1'b1, 8'hff, config_beat});
    if (trace)
      note($sformatf("fabric cycle %0d: frame %0d (%s) has number %0d", fabric_cycles, frames_started,
                     frame_label, frame_number));
    watch(20000 + longint'(meta[8]) * cycles_per_mb_limit, {"frame done of ", frame_label});
  endtask

  task automatic wait_frame_done();
    while (!frame_done_seen) @(posedge clk_fabric);
  endtask

  // Answers still owed after frame done are sent before the next configuration.
  task automatic wait_host_idle();
    watch(20000, "host idle");
    while (answer_queue.size() != 0 || control_queue.size() != 0 || cmp_state != STREAM_IDLE
           || alpha_queue.size() != 0 || alpha_state != STREAM_IDLE)
      @(posedge clk_fabric);
  endtask

  task automatic run_frame(input string name, input int beats_short);
    begin_frame(name, beats_short);
    wait_frame_done();
    wait_host_idle();
  endtask

  // The next frame's configuration, of the loaded case, goes out while the
  // bench's open frame runs. Its frame opens at that frame's frame done.
  task automatic send_config_ahead();
    logic [63:0] config_beat;
    if (ahead_queued) fail("a second configuration ahead of the open frame");
    ahead_number = next_frame_number;
    next_frame_number = next_frame_number + FRAME_NUMBER_STEP;
    ahead_queued = 1'b1;
    ahead_taken = 1'b0;
    ahead_plane = -1;
    config_beat = {frame_length[31:0], ahead_number, 13'd0, frame_alpha, frame_method[1:0], TYPE_CONFIG};
    control_queue.push_back({1'b1, 8'hff, config_beat});
    if (trace)
      note($sformatf("fabric cycle %0d: configuration of number %0d sent ahead of number %0d", fabric_cycles,
                     ahead_number, frame_number));
  endtask

  task automatic open_ahead_frame();
    frames_started++;
    frame_number = ahead_number;
    frame_plane = ahead_plane;
    config_taken_cycle = ahead_config_cycle;
    expect_unknown = 0;
    frame_requests = 0;
    frame_token_keys.delete();
    last_token_count = 0;
    alpha_headers = 0;
    alpha_header_cycles.delete();
    frame_done_seen = 1'b0;
    frame_open = 1'b1;
    beat_index = 0;
    in_packet = 1'b0;
    ahead_opened = 1'b1;
    if (ahead_taken) ahead_queued = 1'b0;
    else ahead_untaken = 1'b1;
    watch(20000 + longint'(expect_mbs) * cycles_per_mb_limit, {"frame done of ", frame_label, " opened from a parked configuration"});
  endtask

  function automatic bit host_owes_nothing();
    return answer_queue.size() == 0 && control_queue.size() == 0 && cmp_state == STREAM_IDLE && !answers_held;
  endfunction

  task automatic wait_reset_status();
    watch(20000, "reset status");
    while (reset_status_due) @(posedge clk_fabric);
  endtask

  task automatic wait_beats(input int count);
    while (beat_index < count && !frame_done_seen) @(posedge clk_fabric);
    if (frame_done_seen) fail("frame ended before the planned mid-frame event");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  task automatic send_query();
    queries_open++;
    control_queue.push_back({1'b1, 8'hff, 56'd0, TYPE_QUERY});
  endtask

  task automatic send_unknown_packet();
    expect_unknown++;
    control_queue.push_back({1'b0, 8'hff, 56'h0123456789abcd, TYPE_UNKNOWN});
    control_queue.push_back({1'b0, 8'hff, 64'h0200000001000002});
    control_queue.push_back({1'b1, 8'h0f, 64'h0000000021000003});
  endtask

  // The plane of the current frame has started, or has ended, at the alpha port.
  function automatic bit alpha_started();
    if (!frame_alpha) return 1'b1;
    if (frame_plane < 0) return 1'b0;
    return alpha_planes_done > frame_plane || (alpha_planes_done == frame_plane && alpha_taken >= 1);
  endfunction

  function automatic bit alpha_plane_taken();
    return frame_plane >= 0 && alpha_planes_done > frame_plane;
  endfunction

  function automatic int frame_alpha_taken();
    if (frame_plane < 0 || alpha_planes_done < frame_plane) return 0;
    if (alpha_planes_done > frame_plane) return alpha_last_beat + 1;
    return alpha_taken;
  endfunction

  // late answers
  task automatic load_stale(input string name);
    $readmemh({vector_dir, name, ".frame.hex"}, stale_bytes);
  endtask

  // The answers that the host still owes become stale answers of the current
  // frame, or, if none is owed, a second copy of the frame's last answer.
  task automatic keep_owed_answers();
    stale_answers.delete();
    foreach (answer_queue[i]) stale_answers.push_back(answer_queue[i][63:0]);
    answer_queue.delete();
    answer_due.delete();
    forget_owed();
    if (stale_answers.size() == 0) begin
      stale_answers.push_back({last_request[63:8], TYPE_DATA});
      note($sformatf("no answer owed by frame number %0d (%s), its last answer is sent again", frame_number,
                     frame_label));
    end
    load_stale(loaded_case);
    note($sformatf("%0d stale answers of frame number %0d (%s) kept back, the first for %0d bytes at %0d with tag %0d",
                   stale_answers.size(), frame_number, frame_label, stale_answers[0][23:16], stale_answers[0][63:32],
                   stale_answers[0][15:8]));
  endtask

  // A stale answer sent now, with no frame open; the host waits until it has gone.
  task automatic send_stale_now(input logic [63:0] header);
    note($sformatf("fabric cycle %0d: stale answer of frame number %0d, %0d bytes at %0d with tag %0d, while no frame is open",
                   fabric_cycles, header[31:24], header[23:16], header[63:32], header[15:8]));
    answer_queue.push_back({1'b1, header});
    answer_due.push_back(fabric_cycles);
    wait_host_idle();
  endtask

  // resets
  function automatic void forget_owed();
    owed_requests.delete();
    owed_generation++;
  endfunction

  function automatic void flush_answers();
    answer_queue.delete();
    answer_due.delete();
    forget_owed();
  endfunction

  // Holds the host back until no packet is offered without its first beat
  // taken, since such a beat would open a packet after the reset.
  task automatic hold_host();
    host_hold = 1'b1;
    while (cmp_state == STREAM_OFFERED) @(posedge clk_fabric);
  endtask

  // A reset loses a parked configuration with the open frame.
  function automatic void forget_ahead();
    ahead_queued = 1'b0;
    ahead_taken = 1'b0;
    ahead_opened = 1'b0;
    ahead_untaken = 1'b0;
  endfunction

  task automatic core_reset_fall(input string width);
    if (reset_status_due) fail("core reset planned before the previous reset status");
    reset_window = WINDOW_CORE;
    reset_status_due = 1'b1;
    reset_expect_core = 1'b1;
    reset_expect_fabric = 1'b0;
    abort_seen = 1'b0;
    new_frame_waiting = 1'b0;
    reset_start_cycle = fabric_cycles;
    reset_grace = CORE_RESET_GRACE;
    reset_quiet_last = -1;
    flush_answers();
    forget_ahead();

    // The rest of an open answer waits until the port has closed, so that it
    // is seen by the engine as the tail of a packet cut by the reset.
    cmp_pause_until = fabric_cycles + CORE_RESET_GRACE + 4;
    note($sformatf("core reset for %s at fabric cycle %0d: pixel packet %s, data answer %s, alpha beat %0d of %0d, %0d planes owed",
             width, fabric_cycles, open_or_closed(in_packet), open_or_closed(cmp_state == STREAM_OPEN),
             frame_alpha_taken(), alpha_last_beat + 1, alpha_planes_queued - alpha_planes_done));
    rst_core_n = 1'b0;
  endtask

  task automatic core_reset_rise(input bit release_alpha);
    rst_core_n = 1'b1;
    if (release_alpha) alpha_hold = 1'b0;
    reset_quiet_last = fabric_cycles + 2;
    watch(20000, "reset status after a core reset");
  endtask

  task automatic core_reset(input int cycles_low, input bit release_alpha);
    @(posedge clk_core);
    #0.2;
    core_reset_fall($sformatf("%0d core cycles", cycles_low));
    repeat (cycles_low) @(posedge clk_core);
    #0.2;
    core_reset_rise(release_alpha);
  endtask

  // A pulse of the shortest legal width, two clk_fabric cycles. It falls just
  // after a core edge and shortly before a fabric edge, the phase at which the
  // core's own request reaches the fabric side latest against the pin's rise.
  // The host, held between packets, may offer its next beat in the first
  // fabric cycle after the pin rises.
  task automatic core_reset_shortest(input bit release_alpha);
    real core_edge_ns;
    real fabric_next_ns;
    for (int i = 0; i < 64; i++) begin
      @(posedge clk_fabric);
      fabric_next_ns = $realtime + 2.0;
      @(posedge clk_core);
      core_edge_ns = $realtime;
      while (core_edge_ns + core_period_ns < fabric_next_ns) begin
        @(posedge clk_core);
        core_edge_ns = $realtime;
      end
      if (fabric_next_ns - core_edge_ns >= 0.15 && fabric_next_ns - core_edge_ns <= 0.6) break;
    end
    #0.05;
    core_reset_fall($sformatf("%.2f ns", CORE_RESET_MIN_NS));
    if (cmp_state != STREAM_OPEN) cmp_pause_until = 0;
    #(CORE_RESET_MIN_NS);
    core_reset_rise(release_alpha);
  endtask

  task automatic fabric_reset(input int cycles_low);
    @(posedge clk_fabric);
    #0.3;
    if (reset_status_due) fail("fabric reset planned before the previous reset status");
    note($sformatf("fabric reset for %0d fabric cycles at fabric cycle %0d: pixel packet %s, data answer %s, alpha beat %0d of %0d",
             cycles_low, fabric_cycles, open_or_closed(in_packet), open_or_closed(cmp_state == STREAM_OPEN),
             frame_alpha_taken(), alpha_last_beat + 1));
    reset_window = WINDOW_FABRIC;
    reset_status_due = 1'b1;
    reset_expect_core = 1'b0;
    reset_expect_fabric = 1'b1;
    abort_seen = 1'b0;
    new_frame_waiting = 1'b0;
    frame_open = 1'b0;
    in_packet = 1'b0;
    reset_start_cycle = fabric_cycles;
    reset_grace = FABRIC_RESET_GRACE;
    reset_quiet_last = -1;
    fabric_window_checks = 1'b1;
    flush_answers();
    forget_ahead();
    control_queue.delete();
    fabric_resets++;

    // A fabric reset clears the engine's count of owed alpha planes.
    alpha_queue.delete();
    alpha_planes_done = alpha_planes_queued;
    alpha_taken = 0;
    pixel_hold = 1'b1;
    rst_fabric_n = 1'b0;
    repeat (cycles_low) @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    reset_quiet_last = fabric_cycles + 2;
    pixel_hold = 1'b0;
    watch(20000, "reset status after a fabric reset");
  endtask

  // pixel stream checks
  task automatic take_request(input logic [127:0] data);
    logic [7:0]  tag;
    logic [7:0]  length;
    logic [7:0]  number;
    logic [31:0] offset;
    logic [47:0] key;
    int          count;
    int          delay;
    tag = data[15:8];
    length = data[23:16];
    number = data[31:24];
    offset = data[63:32];
    if (data[127:64] !== '0)
      fail($sformatf("request with reserved bits set: %h", data));
    if (tag > 8'd2 || length == 8'd0 || length > 8'd64)
      fail($sformatf("request with tag %0d and length %0d", tag, length));

    // requests of the frame that the core reset has ended
    if (reset_window == WINDOW_CORE)
      return;
    if (reset_status_due)
      fail("request before the reset status");
    if (!frame_open)
      fail("request outside a frame");
    if (number != frame_number)
      fail($sformatf("request carries frame number %0d, the open frame has %0d", number, frame_number));
    if (longint'(offset) + longint'(length) > longint'(frame_length))
      fail($sformatf("request of %0d bytes at %0d reaches past the frame length %0d", length, offset, frame_length));
    if (trace)
      note($sformatf("fabric cycle %0d: request tag %0d, %0d bytes at %0d, frame number %0d", fabric_cycles, tag,
                     length, offset, number));

    // Stale answers go out first, so that they meet the open frame's first request.
    if (stale_after_request) begin
      note($sformatf("fabric cycle %0d: %0d stale answers of frame number %0d sent after the first request of frame number %0d",
                     fabric_cycles, stale_answers.size(), stale_answers[0][31:24], frame_number));
      foreach (stale_answers[i]) begin
        answer_queue.push_back({1'b1, stale_answers[i]});
        answer_due.push_back(fabric_cycles);
      end
      stale_answers.delete();
      stale_after_request = 1'b0;
    end

    if (ahead_queued && ahead_taken) parked_requests++;
    // A token tag has one request outstanding, until the last beat of its answer.
    if (tag != 8'd0) begin
      foreach (owed_requests[i])
        if (owed_requests[i][15:8] == tag && owed_requests[i][31:24] == number)
          fail($sformatf("token request for %0d bytes at %0d with tag %0d while the tag's request for %0d bytes at %0d is unanswered",
                         length, offset, tag, owed_requests[i][23:16], owed_requests[i][63:32]));
    end

    if (frame_requests == 0) first_request = data[63:0];
    last_request = data[63:0];
    frame_requests++;
    owed_requests.push_back(data[63:0]);
    delay = $urandom_range(answer_delay_max, answer_delay_min);
    answer_queue.push_back({1'b0, data[63:8], TYPE_DATA});
    answer_due.push_back(fabric_cycles + delay);
    if (withhold_from_offset >= 0 && longint'(offset) >= withhold_from_offset) begin
      answers_held = 1'b1;
      withhold_from_offset = -1;
      note($sformatf("fabric cycle %0d: answers withheld from the request for %0d bytes at %0d with tag %0d (frame length %0d)",
                     fabric_cycles, length, offset, tag, frame_length));
    end

    // token requests
    if (tag != 8'd0) begin
      key = {offset, length, tag};
      count = 1;
      foreach (frame_token_keys[i])
        if (frame_token_keys[i] == key) count++;
      frame_token_keys.push_back(key);
      last_token_key = key;
      last_token_count = count;
      if (withhold_count != 0 && key == withhold_key && count == withhold_count) begin
        answers_held = 1'b1;
        withhold_count = 0;
        note($sformatf("fabric cycle %0d: answers withheld from token request %0d for %0d bytes at %0d with tag %0d",
                       fabric_cycles, count, length, offset, tag));
      end
    end
  endtask

  function automatic string owed_list();
    string text;
    text = "";
    foreach (owed_requests[i]) begin
      if (i != 0) text = {text, ", "};
      text = {text, $sformatf("tag %0d %0d bytes at %0d", owed_requests[i][15:8], owed_requests[i][23:16],
                              owed_requests[i][63:32])};
    end
    return text;
  endfunction

  task automatic take_status(input logic [127:0] data, input logic [15:0] keep, input logic [3:0] user,
                             input logic last);
    if (keep !== 16'hffff || user !== 4'b0011 || last !== 1'b1)
      fail($sformatf("malformed status beat: tkeep %h tuser %b tlast %b", keep, user, last));
    case (data[7:0])
      TYPE_REQUEST: begin
        take_request(data);
      end
      TYPE_FRAME_DONE: begin
        if (reset_status_due)
          fail("frame done before the reset status");
        if (!frame_open)
          fail("frame done outside a frame");
        if (frame_alpha && !alpha_plane_taken())
          fail("frame done before the frame's alpha tlast was taken");
        if (!loose_alpha && beat_index != expect_beats)
          fail($sformatf("frame done after %0d of %0d pixel beats", beat_index, expect_beats));
        if (data[15:8] != expect_error[7:0])
          fail($sformatf("frame done with error %0d, expected %0d", data[15:8], expect_error));
        if (data[16] != expect_warning[0])
          fail($sformatf("frame done with warning %0d, expected %0d", data[16], expect_warning));
        if (data[31:24] != expect_unknown[7:0])
          fail($sformatf("frame done counts %0d unknown packets, expected %0d", data[31:24], expect_unknown));
        if (!loose_alpha && data[63:32] != expect_mbs)
          fail($sformatf("frame done reports %0d MBs, expected %0d", data[63:32], expect_mbs));
        if (loose_alpha && data[63:32] > expect_mbs)
          fail($sformatf("frame done reports %0d MBs, more than %0d", data[63:32], expect_mbs));
        if (data[23:17] !== '0 || data[127:96] !== '0)
          fail($sformatf("frame done with reserved bits set: %h", data));
        done_mbs_field = data[63:32];
        done_cycles_field = data[95:64];
        if (done_cycles_field == 0 || done_cycles_field > core_cycles - config_taken_cycle)
          fail($sformatf("frame done counts %0d core cycles, but %0d passed since the configuration was taken",
                         done_cycles_field, core_cycles - config_taken_cycle));
        if (ahead_opened && done_cycles_field > core_cycles - done_seen_cycle + DONE_LATENCY_CYCLES)
          fail($sformatf("frame done counts %0d core cycles, but the frame opened from its parked configuration about %0d cycles ago",
                         done_cycles_field, core_cycles - done_seen_cycle));
        if (trace)
          note($sformatf("fabric cycle %0d: frame done, %0d core cycles", fabric_cycles, done_cycles_field));
        if (hold_answers_at_frame_done) begin
          answers_held = 1'b1;
          hold_answers_at_frame_done = 1'b0;
        end
        owed_at_done = owed_requests;
        if (owed_requests.size() != 0)
          note($sformatf("fabric cycle %0d: frame done of frame number %0d (%s) with %0d requests unanswered: %s",
                         fabric_cycles, frame_number, frame_label, owed_requests.size(), owed_list()));
        frame_open = 1'b0;
        frame_done_seen = 1'b1;
        frames_done++;
        done_seen_cycle = core_cycles;
        ahead_opened = 1'b0;
        if (ahead_queued) open_ahead_frame();
      end
      TYPE_CAPABILITY: begin
        if (queries_open == 0)
          fail("capability status without a query");
        if (data[15:8] < 8'd2 || data[15:8] > 8'd8 || data[31:16] != 16'd2048 || data[127:32] !== '0)
          fail($sformatf("capability status %h", data));
        if (data[15:8] != 8'(LANES))
          fail($sformatf("capability status reports LANES = %0d, the bench was built for %0d", data[15:8], LANES));
        queries_open--;
        lanes_reported = data[15:8];
      end
      TYPE_RESET: begin
        if (!reset_status_due)
          fail("reset status without a reset");
        if (data[8] != reset_expect_core || data[9] != reset_expect_fabric || data[127:10] !== '0)
          fail($sformatf("reset status %h, expected core %0d fabric %0d", data[15:0], reset_expect_core,
                         reset_expect_fabric));
        if (abort_seen)
          note($sformatf("reset status at fabric cycle %0d, after an abort beat", fabric_cycles));
        else
          note($sformatf("reset status at fabric cycle %0d", fabric_cycles));
        reset_status_due = 1'b0;
        reset_window = WINDOW_NONE;
        fabric_window_checks = 1'b0;
        abort_seen = 1'b0;
        frame_open = new_frame_waiting;
        new_frame_waiting = 1'b0;
        beat_index = 0;
      end
      default:
        fail($sformatf("status packet of unknown type %h", data[7:0]));
    endcase
  endtask

  task automatic take_pixel_beat(input logic [127:0] data, input logic [15:0] keep, input logic [3:0] user,
                                 input logic last);
    logic [151:0] expected;
    logic [127:0] expected_data;
    logic [15:0]  expected_keep;
    logic [3:0]   expected_user;
    logic         expected_last;
    pixel_handshakes++;

    // Beats of the aborted frame may still leave while the fabric reset is synchronised.
    if (reset_window == WINDOW_FABRIC && fabric_cycles < reset_start_cycle + reset_grace)
      return;

    if (user[1] === 1'b1 && !in_packet) begin
      take_status(data, keep, user, last);
      return;
    end
    if (user[3] === 1'b1) begin
      if (user !== 4'b1000 || last !== 1'b1 || keep !== 16'h0000)
        fail($sformatf("malformed abort beat: tkeep %h tuser %b tlast %b", keep, user, last));
      if (!in_packet)
        fail("abort beat outside a packet");
      if (reset_window != WINDOW_CORE)
        fail("abort beat without a core reset");
      in_packet = 1'b0;
      abort_seen = 1'b1;
      return;
    end
    if (user[1] === 1'b1)
      fail("status beat inside a pixel packet");
    if (abort_seen)
      fail("pixel beat after the abort beat, before the reset status");
    if (reset_window == WINDOW_FABRIC)
      fail("pixel beat before the reset status");
    if (!frame_open)
      fail("pixel beat outside a frame");
    if (beat_index >= expect_beats)
      fail($sformatf("pixel beat beyond the %0d expected", expect_beats));

    expected = pixel_beats[beat_index];
    expected_last = expected[148];
    expected_user = expected[147:144];
    expected_keep = expected[143:128];
    expected_data = expected[127:0];
    if (!in_packet)
      packet_is_alpha = expected_data[7:0] == TYPE_ALPHA_ROWS;
    if (user !== expected_user || last !== expected_last || keep !== expected_keep)
      fail($sformatf("beat tuser %b tlast %b tkeep %h, expected tuser %b tlast %b tkeep %h",
                     user, last, keep, expected_user, expected_last, expected_keep));

    // Bytes with tkeep low carry no pixel, so they are not compared.
    if (!(loose_alpha && packet_is_alpha && !expected_user[0])) begin
      for (int i = 0; i < 16; i++) begin
        if (expected_keep[i] && data[8*i +: 8] !== expected_data[8*i +: 8])
          fail($sformatf("byte %0d of the beat is %h, expected %h (beat %h, expected %h)",
                         i, data[8*i +: 8], expected_data[8*i +: 8], data, expected_data));
      end
    end

    if (expected_user[0] && packet_is_alpha && measure_alpha) begin
      if (alpha_headers == 0) begin
        alpha_first_cycle = core_cycles;
        alpha_fabric_first = fabric_cycles;
        beats_at_first_alpha = pixel_handshakes;
      end
      alpha_last_cycle = core_cycles;
      alpha_fabric_last = fabric_cycles;
      beats_at_last_alpha = pixel_handshakes;
      alpha_header_cycles.push_back(core_cycles);
      alpha_headers++;
    end
    in_packet = !last;
    beat_index++;
  endtask

  // stream monitor
  always @(posedge clk_fabric) begin
    logic cmp_handshake;
    logic alpha_handshake;
    cmp_handshake = cmp_valid === 1'b1 && cmp_ready === 1'b1;
    alpha_handshake = alpha_valid === 1'b1 && alpha_ready === 1'b1;

    // Until the power-on reset has acted the outputs hold whatever the flops
    // started with, so nothing is judged or taken. Each reset pin is low from
    // time 0, passes two synchroniser flops in its own domain and is then used
    // synchronously, and a fabric reset closes every port at once, so the
    // ports must be closed once both clocks have given POWER_ON_EDGES edges.
    if (fabric_cycles >= POWER_ON_EDGES && core_cycles >= POWER_ON_EDGES)
      checks_armed = 1'b1;

    if (checks_armed) begin
      if ($isunknown(pix_valid) || $isunknown(cmp_ready) || $isunknown(alpha_ready))
        fail($sformatf("unknown handshake output: pixel tvalid %b, compressed tready %b, alpha tready %b",
                       pix_valid, cmp_ready, alpha_ready));
      if (pix_valid === 1'b1 && $isunknown({pix_last, pix_user, pix_keep}))
        fail($sformatf("unknown pixel control: tlast %b tuser %b tkeep %h",
                       pix_last, pix_user, pix_keep));
      if (fabric_cycles > deadline)
        fail({"watchdog: no ", deadline_reason});

      // A presented beat stays, unchanged, until it is taken.
      if (hold_pending && !fabric_window_checks) begin
        if (pix_valid !== 1'b1)
          fail("pixel tvalid fell before the beat was taken");
        if ({pix_last, pix_user, pix_keep, pix_data} !== hold_beat)
          fail("pixel beat changed before it was taken");
      end

      // no input taken while its logic is in reset
      if (reset_status_due && fabric_cycles >= reset_start_cycle + reset_grace
          && (rst_core_n === 1'b0 || rst_fabric_n === 1'b0 || fabric_cycles <= reset_quiet_last)) begin
        if (cmp_handshake || alpha_handshake)
          fail("input beat taken during a reset or in the first cycles after it");
        if (reset_window == WINDOW_FABRIC
            && (pix_valid !== 1'b0 || cmp_ready !== 1'b0 || alpha_ready !== 1'b0))
          fail("stream still active during a fabric reset");
      end

      hold_pending = pix_valid === 1'b1 && pix_ready !== 1'b1;
      hold_beat = {pix_last, pix_user, pix_keep, pix_data};

      if (pix_valid === 1'b1 && pix_ready === 1'b1)
        take_pixel_beat(pix_data, pix_keep, pix_user, pix_last);
    end
  end

  // Port closing after each reset pin falls. A count is the number of rising
  // edges of clk_fabric since the pin fell, so the values sampled before the
  // next edge are those after edge count. From edge CLOSE_EDGES on, while the
  // pin is low, the ports must be closed, and after a core reset pin that was
  // low that long, the inputs stay closed for CORE_QUIET_EDGES more edges.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int core_open_edge = -1;
  int fabric_low_edges = 0;
  int fabric_open_edge = -1;

  always @(posedge clk_fabric) begin
    if (rst_fabric_n === 1'b0) begin
      if (pix_valid !== 1'b0 || cmp_ready !== 1'b0 || alpha_ready !== 1'b0) begin
        fabric_open_edge = fabric_low_edges;
        if (fabric_low_edges >= CLOSE_EDGES)
          fail($sformatf("edge %0d after rst_fabric_n fell: pixel tvalid %b, compressed tready %b, alpha tready %b",
                         fabric_low_edges, pix_valid, cmp_ready, alpha_ready));
      end
      fabric_low_edges++;
    end else if (fabric_low_edges != 0) begin
      if (fabric_low_edges > CLOSE_EDGES)
        note($sformatf("rst_fabric_n low for %0d fabric edges, every port closed by edge %0d", fabric_low_edges,
                       fabric_open_edge + 1));
      fabric_low_edges = 0;
      fabric_open_edge = -1;
    end

    if (rst_core_n === 1'b0) begin
      if (cmp_ready === 1'b1 || alpha_ready === 1'b1) begin
        core_open_edge = core_low_edges;
        if (core_low_edges >= CLOSE_EDGES)
          fail($sformatf("edge %0d after rst_core_n fell: compressed tready %b, alpha tready %b", core_low_edges,
                         cmp_ready, alpha_ready));
      end
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_low_edges >= CLOSE_EDGES && core_high_edges < CORE_QUIET_EDGES) begin
      if (cmp_ready === 1'b1 || alpha_ready === 1'b1)
        fail($sformatf("edge %0d after rst_core_n rose: compressed tready %b, alpha tready %b", core_high_edges,
                       cmp_ready, alpha_ready));
      if (core_high_edges == 0)
        note($sformatf("rst_core_n low for %0d fabric edges, both inputs closed by edge %0d", core_low_edges,
                       core_open_edge + 1));
      core_high_edges++;
    end else begin
      core_low_edges = 0;
      core_open_edge = -1;
    end
  end

  // pixel back-pressure, and stops of 100 to 600 fabric cycles while pixel_stretches is set
  bit pixel_stretches = 1'b0;

  initial begin
    forever begin
      @(posedge clk_fabric);
      if (pixel_stretches) begin
        pixel_hold = 1'b1;
        repeat ($urandom_range(600, 100)) @(posedge clk_fabric);
        pixel_hold = 1'b0;
        repeat ($urandom_range(200, 20)) @(posedge clk_fabric);
      end
    end
  end

  always @(posedge clk_fabric) begin
    if (pixel_hold)
      m_axis_pix_tready <= 1'b0;
    else
      m_axis_pix_tready <= $urandom_range(99) >= ready_low_percent;
  end

  // host, compressed stream
  // Host processes drive 0.1 ns after the fabric edge, since assignments in
  // these processes take effect at once.
  task automatic next_edge();
    @(posedge clk_fabric);
    #0.1;
  endtask

  task automatic cmp_beat(input logic [63:0] data, input logic [7:0] keep, input logic last,
                          input int generation, output bit taken);
    int gap;
    taken = 1'b0;
    gap = no_gap_next ? 0 : random_gap(cmp_gap_percent);
    no_gap_next = 1'b0;
    if (gap != 0) s_axis_cmp_tvalid = 1'b0;
    repeat (gap) next_edge();
    if (fabric_cycles < cmp_pause_until) begin
      s_axis_cmp_tvalid = 1'b0;
      while (fabric_cycles < cmp_pause_until) next_edge();
    end
    if (fabric_resets != generation) return;

    // While fill_cut_answer is set, payload beats carry a status query in place
    // of frame bytes. The engine must drop them as the rest of a packet cut by a
    // core reset, and one read as a header gives a capability status that nobody asked for.
    if (fill_cut_answer && cmp_state == STREAM_OPEN) data = {56'd0, TYPE_QUERY};
    s_axis_cmp_tdata = data;
    s_axis_cmp_tkeep = keep;
    s_axis_cmp_tlast = last;
    s_axis_cmp_tvalid = 1'b1;
    if (cmp_state == STREAM_IDLE) cmp_state = STREAM_OFFERED;
    do next_edge(); while (!(cmp_valid === 1'b1 && cmp_ready === 1'b1) && fabric_resets == generation);
    s_axis_cmp_tvalid = 1'b0;
    if (fabric_resets != generation) return;
    taken = 1'b1;
    cmp_state = last ? STREAM_IDLE : STREAM_OPEN;
    cmp_beats_left--;
  endtask

  task automatic send_answer(input logic [64:0] entry);
    logic [63:0] header;
    bit          stale;
    int          length;
    int          offset;
    int          beats;
    int          generation;
    bit          taken;
    int          owed;
    logic [63:0] payload;
    logic [7:0]  keep;
    header = entry[63:0];
    stale = entry[64];
    generation = fabric_resets;
    owed = owed_generation;
    length = header[23:16];
    offset = header[63:32];
    beats = (length + 7) / 8;
    cmp_beats_left = beats + 1;
    cmp_beat(header, 8'hff, 1'b0, generation, taken);
    if (trace && taken)
      note($sformatf("fabric cycle %0d: answer tag %0d, frame number %0d%s, started", fabric_cycles, header[15:8],
                     header[31:24], stale ? " (stale)" : ""));
    for (int i = 0; i < beats && taken; i++) begin
      payload = '0;
      keep = '0;
      for (int j = 0; j < 8; j++) begin
        if (8 * i + j < length) begin
          payload[8*j +: 8] = stale ? stale_bytes[offset + 8 * i + j] : frame_bytes[offset + 8 * i + j];
          keep[j] = 1'b1;
        end
      end
      cmp_beat(payload, keep, i == beats - 1, generation, taken);
    end
    if (taken && !stale && owed == owed_generation && owed_requests.size() != 0) void'(owed_requests.pop_front());
    cmp_state = STREAM_IDLE;
  endtask

  logic [72:0] control_packet [$];

  task automatic send_control();
    logic [72:0] entry;
    int          generation;
    bit          taken;
    generation = fabric_resets;
    control_packet.delete();
    do begin
      entry = control_queue.pop_front();
      control_packet.push_back(entry);
    end while (!entry[72]);
    cmp_beats_left = control_packet.size();
    taken = 1'b1;
    no_gap_next = 1'b1;
    for (int i = 0; i < control_packet.size() && taken; i++) begin
      entry = control_packet[i];
      cmp_beat(entry[63:0], entry[71:64], entry[72], generation, taken);
    end
    entry = control_packet[0];
    if (taken && control_packet.size() == 1 && entry[7:0] == TYPE_CONFIG) begin
      if (ahead_queued && entry[31:24] == ahead_number) begin
        ahead_taken = 1'b1;
        ahead_config_cycle = core_cycles;
        if (entry[10]) queue_alpha_plane(ahead_plane);
        if (ahead_untaken) begin
          config_taken_cycle = ahead_config_cycle;
          frame_plane = ahead_plane;
          ahead_queued = 1'b0;
          ahead_untaken = 1'b0;
        end
      end else begin
        config_taken_cycle = core_cycles;
        if (entry[10]) queue_alpha_plane(frame_plane);
      end
    end
    cmp_state = STREAM_IDLE;
  endtask

  initial begin
    s_axis_cmp_tvalid = 1'b0;
    s_axis_cmp_tdata = '0;
    s_axis_cmp_tkeep = '0;
    s_axis_cmp_tlast = 1'b0;
    forever begin
      if (!host_hold && !answers_held && answer_queue.size() != 0 && answer_due[0] <= fabric_cycles) begin
        void'(answer_due.pop_front());
        send_answer(answer_queue.pop_front());
      end else if (!host_hold && control_queue.size() != 0) begin
        send_control();
      end else begin
        next_edge();
      end
    end
  end

  // host, alpha stream
  // The plane of the loaded case, up to the current frame's tlast beat.
  task automatic queue_alpha_plane(output int plane);
    for (int i = 0; i <= alpha_last_beat; i++)
      alpha_queue.push_back({i == alpha_last_beat,
                             alpha_bytes[4*i+3], alpha_bytes[4*i+2], alpha_bytes[4*i+1], alpha_bytes[4*i]});
    plane = alpha_planes_queued;
    alpha_planes_queued++;
  endtask

  task automatic send_alpha_beats();
    int          gap;
    int          generation;
    logic [32:0] entry;
    generation = fabric_resets;
    while (alpha_queue.size() != 0 && !alpha_hold && fabric_resets == generation) begin
      gap = random_gap(alpha_gap_percent);
      if (gap != 0) s_axis_alpha_tvalid = 1'b0;
      repeat (gap) next_edge();
      if (fabric_resets != generation || alpha_queue.size() == 0) break;
      entry = alpha_queue[0];
      s_axis_alpha_tdata = entry[31:0];
      s_axis_alpha_tkeep = 4'hf;
      s_axis_alpha_tlast = entry[32];
      s_axis_alpha_tvalid = 1'b1;
      if (alpha_state == STREAM_IDLE) alpha_state = STREAM_OFFERED;
      do next_edge(); while (!(alpha_valid === 1'b1 && alpha_ready === 1'b1) && fabric_resets == generation);
      if (fabric_resets == generation) begin
        void'(alpha_queue.pop_front());
        alpha_state = entry[32] ? STREAM_IDLE : STREAM_OPEN;
        alpha_taken = entry[32] ? 0 : alpha_taken + 1;
        if (entry[32]) alpha_planes_done++;
      end
    end
    s_axis_alpha_tvalid = 1'b0;
    if (fabric_resets != generation) alpha_state = STREAM_IDLE;
  endtask

  initial begin
    s_axis_alpha_tvalid = 1'b0;
    s_axis_alpha_tdata = '0;
    s_axis_alpha_tkeep = '0;
    s_axis_alpha_tlast = 1'b0;
    forever begin
      next_edge();
      if (alpha_queue.size() != 0 && !alpha_hold) send_alpha_beats();
    end
  end

  // reports
  task automatic report_throughput();
    longint outside_cycles;
    outside_cycles = core_cycles - config_taken_cycle;
    note($sformatf("throughput %s: %0d MBs, %0d core cycles by frame done (%.1f a MB), %0d from configuration to frame done",
             frame_label, done_mbs_field, done_cycles_field,
             done_mbs_field == 0 ? 0.0 : real'(done_cycles_field) / real'(done_mbs_field), outside_cycles));
  endtask

  task automatic add_steady_state();
    if (alpha_headers < 2) fail("too few alpha packets to measure the steady state");
    steady_core_cycles += alpha_last_cycle - alpha_first_cycle;
    steady_mb_steps += alpha_headers - 1;
    steady_fabric_cycles += alpha_fabric_last - alpha_fabric_first;
    steady_beats += beats_at_last_alpha - beats_at_first_alpha;
  endtask

  task automatic finish_run();
    wait_host_idle();
    if (queries_open != 0) fail("status query without a capability status");
    if (frame_open || in_packet || reset_status_due) fail("run ended inside a frame or reset");
    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void split_cases(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == 8'h2c) begin
        if (i > start) case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic string case_at(input int index);
    if (index >= case_names.size()) return case_names[case_names.size() - 1];
    return case_names[index];
  endfunction

  // test sequences
  // mb_cycles counts core cycles from the first to the last alpha packet
  // header of the frame, over the MB steps between them, so that the
  // pipeline fill and the frame end flush are left out.
  task automatic measure_frame(output longint mb_cycles);
    steady_core_cycles = 0;
    steady_mb_steps = 0;
    steady_fabric_cycles = 0;
    steady_beats = 0;
    measure_alpha = 1'b1;
    begin_frame(case_at(0), 0);
    wait_beats(expect_beats / 3);
    send_query();
    wait_frame_done();
    add_steady_state();
    wait_host_idle();
    if (lanes_reported == 0) fail("no capability status");
    note($sformatf("steady state: %0d MB steps in %0d core cycles, %0d pixel beats in %0d fabric cycles",
             steady_mb_steps, steady_core_cycles, steady_beats, steady_fabric_cycles));
    report_throughput();
    mb_cycles = (steady_core_cycles + steady_mb_steps - 1) / steady_mb_steps;
  endtask

  task automatic test_workload();
    longint mb_cycles;
    measure_frame(mb_cycles);
    note($sformatf("FIGURE mb_cycles %0d", mb_cycles));
    note($sformatf("FIGURE lanes %0d", lanes_reported));
  endtask

  // Every MB of the case takes MODE_BINS_PER_MB mode bins and no token, and
  // the rate must still meet the stage budget.
  task automatic test_mode_bins();
    longint mb_cycles;
    int     budget;
    load_case(case_at(0));
    if (meta[11] < MODE_BINS_PER_MB)
      fail($sformatf("case %s has at most %0d mode bins an MB, not %0d", case_at(0), meta[11], MODE_BINS_PER_MB));
    measure_frame(mb_cycles);
    if (lanes_reported == 0) return;
    budget = STAGE_BUDGET_X_LANES / lanes_reported;
    note($sformatf("mode bins: %0d mode bins and %0d token bins an MB, %0d core cycles an MB, budget %0d at LANES = %0d",
                   meta[11], meta[12], mb_cycles, budget, lanes_reported));
    if (mb_cycles > budget)
      fail($sformatf("%0d core cycles an MB, over the stage budget of %0d at LANES = %0d", mb_cycles, budget,
                     lanes_reported));
  endtask

  // The case has TOKEN_RATE_BINS token bins an MB on average, every bool of
  // its tokens counted, and the bin decoder must then set the rate at one bin
  // a cycle. Builds with BENCH_STAGE_COUNTS count the token decoder's bins
  // and its decoding cycles, leaving out those in which the transform holds
  // its outputs, and ask for TOKEN_RATE_PERCENT of a bin a cycle. The MB
  // rate seen at the ports also carries those holds, so without the probe
  // it is held only to TOKEN_RATE_SLACK_PERCENT more cycles than bins.
  task automatic test_token_rate();
    longint mb_cycles;
    int     limit;
    token_probe = 1'b1;
    measure_frame(mb_cycles);
    token_probe = 1'b0;
    limit = TOKEN_RATE_BINS * (100 + TOKEN_RATE_SLACK_PERCENT) / 100;
    note($sformatf("token rate: %0d token bins an MB, %0d core cycles an MB, at most %0d at LANES = %0d",
                   TOKEN_RATE_BINS, mb_cycles, limit, LANES));
    if (mb_cycles > limit)
      fail($sformatf("%0d core cycles an MB for %0d token bins, over %0d", mb_cycles, TOKEN_RATE_BINS, limit));
`ifdef BENCH_STAGE_COUNTS
    note($sformatf("token rate: %0d bins in %0d decoding cycles of the token decoder, %.3f a cycle", token_bins,
                   token_decode_cycles, real'(token_bins) / real'(token_decode_cycles)));
    if (token_bins * 100 < token_decode_cycles * TOKEN_RATE_PERCENT)
      fail($sformatf("token decoder at %.3f bins a decoding cycle, under 0.%0d", real'(token_bins) / real'(token_decode_cycles),
                     TOKEN_RATE_PERCENT));
`endif
  endtask

  // Each MB may take its token bins in core cycles, or the stage budget where
  // that is higher, so a case is held to the sum of those over its window.
  // The window runs from the alpha packet of MB mb_cols to that of MB
  // mb_count - 5, which leaves out the first MB row (no above row) and the
  // pipeline drain. Meta words 13 and 14 give its bins and MB steps, and the
  // bins file gives the token bins of every MB.
  task automatic test_bin_rate();
    int          first;
    int          last;
    int          budget;
    logic [31:0] mb_bins [0:MB_COUNT_MAX-1];
    longint      allowed;
    longint      window_bins;
    int          file;
    real         bins_per_mb;
    real         cycles_per_mb;
    real         limit;
    string       over;
    over = "";
    lanes_reported = 0;
    measure_alpha = 1'b1;
    foreach (case_names[i]) begin
      load_case(case_names[i]);
      if (meta[3] == 0 || meta[14] == 0)
        fail({"case ", case_names[i], " has no alpha plane or too few MBs for the bin rate window"});
      first = (meta[1] + 15) >> 4;
      last = meta[8] - 5;
      begin_frame(case_names[i], 0);

      // The query goes out after the window, so that its status beat is not timed.
      if (i == 0) begin
        while (alpha_headers <= last && !frame_done_seen) @(posedge clk_fabric);
        send_query();
      end
      wait_frame_done();
      wait_host_idle();
      if (alpha_header_cycles.size() <= last)
        fail($sformatf("%0d alpha packets, the window needs %0d", alpha_header_cycles.size(), last + 1));
      if (lanes_reported == 0) fail("no capability status");

      file = $fopen({vector_dir, case_names[i], ".bins.hex"}, "r");
      if (file == 0) fail({"no bins file for case ", case_names[i]});
      $fclose(file);
      foreach (mb_bins[mb]) mb_bins[mb] = '0;
      $readmemh({vector_dir, case_names[i], ".bins.hex"}, mb_bins, 0, meta[8] - 1);
      budget = STAGE_BUDGET_X_LANES / lanes_reported;
      allowed = 0;
      window_bins = 0;
      for (int mb = first + 1; mb <= last; mb++) begin
        allowed += longint'(mb_bins[mb] > budget ? mb_bins[mb] : budget);
        window_bins += longint'(mb_bins[mb]);
      end
      if (window_bins != longint'(meta[13]))
        fail($sformatf("bins file of %s gives %0d bins in the window, meta word 13 %0d", case_names[i], window_bins,
                       meta[13]));
      bins_per_mb = real'(meta[13]) / real'(meta[14]);
      cycles_per_mb = real'(alpha_header_cycles[last] - alpha_header_cycles[first]) / real'(meta[14]);
      limit = real'(allowed) / real'(meta[14]) * real'(100 + BIN_RATE_PERCENT) / 100.0;
      note($sformatf("bin rate: %s, %.1f token bins an MB, %.1f core cycles an MB, allowance %.1f, at most %.1f at LANES = %0d",
                     case_names[i], bins_per_mb, cycles_per_mb, real'(allowed) / real'(meta[14]), limit,
                     lanes_reported));
      if (cycles_per_mb > limit) over = {over, " ", case_names[i]};
    end
    if (over != "")
      fail({"bin rate over its allowance plus ", $sformatf("%0d%%", BIN_RATE_PERCENT), " on", over});
  endtask

  task automatic test_frames(input bit report);
    foreach (case_names[i]) begin
      run_frame(case_names[i], 0);
      if (report) report_throughput();
    end
  endtask

  // The second frame also carries a packet of unknown type.
  task automatic test_header_errors();
    foreach (case_names[i]) begin
      begin_frame(case_names[i], 0);
      if (i == 1) begin
        wait_beats(expect_beats / 2);
        send_unknown_packet();
      end
      wait_frame_done();
      wait_host_idle();
    end
  endtask

  // Stops the pixel stream with a packet open and its next beat presented.
  task automatic stall_open_packet(input bit with_alpha);
    forever begin
      while (!(in_packet && pix_valid === 1'b1 && (!with_alpha || alpha_started())) && !frame_done_seen)
        @(posedge clk_fabric);
      if (frame_done_seen) fail("frame ended before an output packet could be stalled");
      pixel_hold = 1'b1;
      repeat (2) @(posedge clk_fabric);
      if (in_packet && pix_valid === 1'b1) break;
      pixel_hold = 1'b0;
    end
  endtask

  task automatic wait_open_answer(input int beats_left);
    while (!(cmp_state == STREAM_OPEN && cmp_beats_left >= beats_left && alpha_started()) && !frame_done_seen)
      @(posedge clk_fabric);
    if (frame_done_seen) fail("frame ended before a data answer could be cut");
  endtask

  // Stops the open answer between two payload beats, with no beat presented.
  task automatic pause_open_answer();
    cmp_pause_until = fabric_cycles + HOLD_CYCLES;
    while (s_axis_cmp_tvalid === 1'b1) @(posedge clk_fabric);
  endtask

  task automatic wait_first_request();
    while (frame_requests == 0) @(posedge clk_fabric);
  endtask

  // The resets of these runs come once the frame's alpha plane has started,
  // so that the engine must drop the rest of a plane that it has begun.
  task automatic test_core_reset();
    string name;
    name = case_at(0);

    // during a data answer
    begin_frame(name, 0);
    wait_open_answer(2);
    core_reset(40, 1'b0);
    wait_reset_status();
    wait_host_idle();

    // during a data answer whose rest goes out as status queries after the reset, then a whole frame
    begin_frame(name, 0);
    wait_open_answer(4);
    pause_open_answer();
    fill_cut_answer = 1'b1;
    note($sformatf("fabric cycle %0d: the last %0d beats of the cut answer go out as status queries", fabric_cycles,
                   cmp_beats_left));
    core_reset(40, 1'b0);
    wait_reset_status();
    wait_host_idle();
    fill_cut_answer = 1'b0;
    run_frame(name, 0);

    // during a stalled output packet, then a configuration in the first cycle after it
    begin_frame(name, 0);
    stall_open_packet(1'b1);
    hold_host();
    repeat (4) @(posedge clk_fabric);
    core_reset(40, 1'b0);
    begin_frame(name, 0);
    host_hold = 1'b0;
    repeat (10) @(posedge clk_fabric);
    pixel_hold = 1'b0;
    wait_frame_done();
    wait_host_idle();

    // shortest legal pulse in mid-frame
    begin_frame(name, 0);
    wait_beats(expect_beats / 4);
    hold_host();
    core_reset_shortest(1'b0);
    host_hold = 1'b0;
    wait_reset_status();
    wait_host_idle();
    run_frame(name, 0);
  endtask

  // A core reset pulse of the shortest legal width, with the host offering
  // the next configuration in the first fabric cycle after the pin rises:
  // once after a frame has ended, and once in mid-frame with pixels and alpha
  // flowing and no compressed packet open. The configuration must wait until
  // the FIFO clear is done and then start its frame.
  task automatic test_short_core_reset();
    string name;
    name = case_at(0);

    run_frame(name, 0);
    hold_host();
    core_reset_shortest(1'b0);
    begin_frame(name, 0);
    host_hold = 1'b0;
    wait_frame_done();
    wait_host_idle();

    begin_frame(name, 0);
    wait_beats(expect_beats / 3);
    hold_host();
    while (cmp_state != STREAM_IDLE) @(posedge clk_fabric);
    core_reset_shortest(1'b0);
    begin_frame(name, 0);
    host_hold = 1'b0;
    wait_frame_done();
    wait_host_idle();
  endtask

  // Each case runs as a train of frames in which the host sends the next
  // configuration as soon as it owes no answer, so that it is parked while the
  // open frame still makes requests. At most one configuration is ahead of
  // the open frame. The first parked configuration is followed by a status
  // query and a packet of unknown type, which count for the open frame.
  task automatic config_ahead_train(input string name, input int frames);
    begin_frame(name, 0);
    for (int i = 1; i < frames; i++) begin
      while (ahead_queued || !host_owes_nothing()) @(posedge clk_fabric);
      send_config_ahead();
      if (i == 1) begin
        send_query();
        send_unknown_packet();
      end
    end
    watch(20000 + longint'(expect_mbs) * cycles_per_mb_limit, {"frame done of the last frame of ", name});
    while (ahead_queued || !frame_done_seen) @(posedge clk_fabric);
    wait_host_idle();
  endtask

  task automatic test_config_ahead();
    string name;
    int    done_before;
    foreach (case_names[i]) begin
      done_before = frames_done;
      config_ahead_train(case_names[i], 3);
      if (frames_done - done_before != 3)
        fail($sformatf("%0d frame done statuses for 3 frames of %s", frames_done - done_before, case_names[i]));
    end
    note($sformatf("%0d requests made and answered while the next configuration was parked", parked_requests));
    if (parked_requests == 0) fail("no request came while a configuration was parked");

    // A core reset in mid-frame with the next configuration parked loses
    // both frames and both alpha planes, and the frame after decodes.
    name = case_at(case_names.size() - 1);
    begin_frame(name, 0);
    while (!host_owes_nothing()) @(posedge clk_fabric);
    send_config_ahead();
    while (!ahead_taken) @(posedge clk_fabric);
    wait_beats(expect_beats / 3);
    hold_host();
    while (cmp_state != STREAM_IDLE) @(posedge clk_fabric);
    core_reset(40, 1'b0);
    host_hold = 1'b0;
    wait_reset_status();
    wait_host_idle();
    run_frame(name, 0);
  endtask

  task automatic test_fabric_reset();
    string name;
    name = case_at(0);

    // during a data answer, then a configuration in the first cycle after it
    begin_frame(name, 0);
    wait_open_answer(2);
    fabric_reset(20);
    begin_frame(name, 0);
    wait_frame_done();
    wait_host_idle();

    // during an output packet with tready low
    begin_frame(name, 0);
    stall_open_packet(1'b0);
    repeat (4) @(posedge clk_fabric);
    fabric_reset(20);
    begin_frame(name, 0);
    wait_frame_done();
    wait_host_idle();

    // one-cycle pulse in mid-frame
    begin_frame(name, 0);
    wait_beats(expect_beats / 4);
    fabric_reset(1);
    wait_reset_status();
    wait_host_idle();
    run_frame(name, 0);

    // core reset pin falling 1, 3 and 5 edges after rst_fabric_n rises
    for (int delay = 1; delay <= 5; delay += 2)
      core_reset_in_fabric_clear(name, delay);
    run_frame(name, 0);
  endtask

  // A fabric reset comes with a pixel packet open and a beat without tlast
  // presented, and rst_core_n falls delay edges after rst_fabric_n rises,
  // while the ports are still closed. The fabric reset has already closed
  // the packet, so no abort beat may follow, and the one reset status
  // reports both resets.
  task automatic core_reset_in_fabric_clear(input string name, input int delay);
    begin_frame(name, 0);
    forever begin
      stall_open_packet(1'b0);
      if (pix_last === 1'b0) break;
      pixel_hold = 1'b0;
      @(posedge clk_fabric);
    end
    fabric_reset(20);
    repeat (delay) @(posedge clk_fabric);
    #0.3;
    if (s_axis_cmp_tready !== 1'b0 || s_axis_alpha_tready !== 1'b0 || m_axis_pix_tvalid !== 1'b0)
      fail($sformatf("ports open %0d edges after rst_fabric_n rose, before the planned core reset", delay));
    note($sformatf("core reset for 40 core cycles at fabric cycle %0d, %0d edges after rst_fabric_n rose",
                   fabric_cycles, delay));
    reset_expect_core = 1'b1;
    rst_core_n = 1'b0;
    repeat (40) @(posedge clk_core);
    #0.2;
    core_reset_rise(1'b0);
    wait_reset_status();
    wait_host_idle();
  endtask

  // A bad frame with alpha, a good one, a plane cut to a third, and the good one again.
  task automatic alpha_drains();
    int beats;
    run_frame(case_at(0), 0);
    run_frame(case_at(1), 0);
    plane_beats(case_at(2), beats);
    run_frame(case_at(2), beats - beats / 3 - 2);
    run_frame(case_at(2), 0);
  endtask

  // The host sends the plane at once and answers nothing until the engine
  // has taken its tlast or HOLD_CYCLES have passed. An engine that reads
  // alpha ahead of the header then meets the header error with the whole
  // plane taken, and frame done must follow without more alpha.
  task automatic alpha_taken_before_error(input string bad_name, input string good_name);
    longint give_up_cycle;
    answers_held = 1'b1;
    begin_frame(bad_name, 0);
    give_up_cycle = fabric_cycles + HOLD_CYCLES;
    while (!alpha_plane_taken() && fabric_cycles < give_up_cycle) @(posedge clk_fabric);
    note($sformatf("fabric cycle %0d: %s, alpha tlast %s before the first answer", fabric_cycles, frame_label,
                   alpha_plane_taken() ? "taken" : "not taken"));
    answers_held = 1'b0;
    wait_frame_done();
    wait_host_idle();
    run_frame(good_name, 0);
  endtask

  // A frame whose plane ends early near its end, so that the engine may hold
  // all the alpha it will get while MBs are still to come. Frame done must
  // follow without more alpha, and the next frame must get its own plane.
  task automatic alpha_ends_early(input string name, input int beats_short, input string next_name);
    begin_frame(name, beats_short);
    while (!alpha_plane_taken()) @(posedge clk_fabric);
    watch(20000, {"frame done after the early alpha tlast of ", frame_label});
    wait_frame_done();
    wait_host_idle();
    run_frame(next_name, 0);
  endtask

  // The core is reset after the configuration of a frame with alpha has been
  // taken, before any of its plane. The host then sends the whole old plane
  // and the next frame, whose alpha must be its own. With overlap set, the
  // old plane is offered from the cycle in which the reset pin rises and the
  // next configuration follows the reset status at once, which the owed-plane
  // count allows; without it the old plane has gone before the next
  // configuration.
  task automatic reset_before_alpha(input string old_name, input string next_name, input bit overlap);
    alpha_hold = 1'b1;
    begin_frame(old_name, 0);
    wait_first_request();
    hold_host();
    core_reset(40, overlap);
    wait_reset_status();
    host_hold = 1'b0;
    alpha_hold = 1'b0;
    if (!overlap) begin
      watch(20000, "drop of the old alpha plane after the core reset");
      while (alpha_queue.size() != 0) @(posedge clk_fabric);
      wait_host_idle();
    end
    run_frame(next_name, 0);
  endtask

  task automatic test_alpha_recovery();
    alpha_drains();
    alpha_taken_before_error(case_at(3), case_at(4));
    alpha_ends_early(case_at(1), 64, case_at(5));
    alpha_ends_early(case_at(5), 3, case_at(1));
    reset_before_alpha(case_at(1), case_at(5), 1'b0);
    reset_before_alpha(case_at(5), case_at(1), 1'b1);
  endtask

  // Copies of the closed frame's first and last answers are sent with no
  // frame open, and the next frame must decode exactly.
  task automatic stale_while_closed(input string name, input string next_name);
    run_frame(name, 0);
    load_stale(name);
    send_stale_now({first_request[63:8], TYPE_DATA});
    send_stale_now({last_request[63:8], TYPE_DATA});
    run_frame(next_name, 0);
  endtask

  // The host withholds the answers of a frame from its first request that
  // reaches a third of the frame, and the core alone is reset. After the
  // reset status a copy of the lost frame's first answer goes out with no
  // frame open, and the withheld answers follow the next frame's first
  // request.
  task automatic stale_after_reset(input string name, input string next_name);
    logic [63:0] first;
    begin_frame(name, 0);
    withhold_from_offset = frame_length / 3;
    while (!answers_held && !frame_done_seen) @(posedge clk_fabric);
    if (frame_done_seen) fail("frame ended before its answers could be withheld");
    wait_cycles(STALL_CYCLES);
    hold_host();
    first = {first_request[63:8], TYPE_DATA};
    keep_owed_answers();
    core_reset(40, 1'b0);
    answers_held = 1'b0;
    host_hold = 1'b0;
    wait_reset_status();
    wait_host_idle();
    send_stale_now(first);
    stale_after_request = 1'b1;
    run_frame(next_name, 0);
  endtask

  // A frame ends with an error. Answers owed at its frame done, or a copy of
  // its last answer, follow the next frame's first request. With beats_short
  // set the error is the alpha framing error, and the host answers nothing
  // from the early tlast until frame done or HOLD_CYCLES later, so that an
  // engine that ends the frame at the error leaves answers owed.
  task automatic stale_after_error(input string name, input int beats_short, input string next_name);
    longint give_up_cycle;
    begin_frame(name, beats_short);
    hold_answers_at_frame_done = 1'b1;
    if (beats_short != 0) begin
      while (!alpha_plane_taken() && !frame_done_seen) @(posedge clk_fabric);
      if (!frame_done_seen) answers_held = 1'b1;
      give_up_cycle = fabric_cycles + HOLD_CYCLES;
      while (!frame_done_seen && fabric_cycles < give_up_cycle) @(posedge clk_fabric);
      if (!frame_done_seen) answers_held = 1'b0;
    end
    wait_frame_done();
    keep_owed_answers();
    answers_held = 1'b0;
    wait_host_idle();
    stale_after_request = 1'b1;
    run_frame(next_name, 0);
  endtask

  // The frame is decoded once to find its last token request, and then
  // again with every answer withheld from that request on. The last MBs of
  // the case do not read those bytes, so frame done must come with the token
  // request still owed. The owed answers go out with no frame open, or after
  // the next frame's first request, and the next frame must decode exactly.
  // An engine whose token buffer still waits for the dropped answer never
  // asks for the next frame's bytes. In mid0_32x64 the last token request
  // refills the last row's partition beyond its last byte read, and in
  // skiprow0_64x32 it fetches the partition of the row after the last.
  task automatic token_request_owed(input string name, input bit while_closed, input string next_name);
    longint give_up_cycle;
    bit     token_owed;
    run_frame(name, 0);
    if (last_token_count == 0) fail({"case ", name, " sent no token request"});
    withhold_key = last_token_key;
    withhold_count = last_token_count;
    begin_frame(name, 0);
    while (!answers_held && !frame_done_seen) @(posedge clk_fabric);
    if (!answers_held) fail("frame done came before the frame's last token request");
    give_up_cycle = fabric_cycles + HOLD_CYCLES;
    while (!frame_done_seen && fabric_cycles < give_up_cycle) @(posedge clk_fabric);
    if (!frame_done_seen)
      fail("no frame done while the last token request is withheld, so no token request can be left owed");
    token_owed = 1'b0;
    foreach (owed_at_done[i])
      if (owed_at_done[i][15:8] != 8'd0) token_owed = 1'b1;
    if (!token_owed) fail("no token request owed at frame done");
    keep_owed_answers();
    answers_held = 1'b0;
    if (while_closed) begin
      while (stale_answers.size() != 0) send_stale_now(stale_answers.pop_front());
    end else begin
      stale_after_request = 1'b1;
    end
    run_frame(next_name, 0);
  endtask

  task automatic test_late_answer();
    int beats;
    stale_while_closed(case_at(0), case_at(1));
    stale_after_reset(case_at(2), case_at(3));
    stale_after_error(case_at(4), 0, case_at(5));
    plane_beats(case_at(6), beats);
    stale_after_error(case_at(6), beats * 2 / 3, case_at(7));
    token_request_owed(case_at(8), 1'b1, case_at(9));
    token_request_owed(case_at(10), 1'b0, case_at(11));
  endtask

  // Frames of two, four and eight token partitions, answered 0 to 200 fabric
  // cycles late, while the pixel port stops for long stretches. take_request
  // fails a token request whose tag has one unanswered. A stop lets the
  // token decoder finish and drain while its last request waits behind
  // another, most often in the last case, whose two rows of skipped MBs take
  // few cycles, so that case is sent again. It is then sent again and again
  // with every answer 128 fabric cycles late and the pixel port ready one
  // cycle in ten, where at LANES = 8 the frame used to stop.
  task automatic test_token_requests();
    pixel_stretches = 1'b1;
    foreach (case_names[i]) run_frame(case_names[i], 0);
    repeat (TOKEN_REPEATS) run_frame(case_names[case_names.size() - 1], 0);
    pixel_stretches = 1'b0;
    answer_delay_min = 128;
    answer_delay_max = 128;
    ready_low_percent = 90;
    repeat (TOKEN_REPEATS) run_frame(case_names[case_names.size() - 1], 0);
  endtask

  // settings and default cases of each test; +cases=A,B replaces the cases
  task automatic set_up_test();
    string list;
    answer_delay_min = 0;
    answer_delay_max = 50;
    cmp_gap_percent = 10;
    alpha_gap_percent = 10;
    ready_low_percent = 0;
    cycles_per_mb_limit = 2000;
    if (test_name == "workload" || test_name == "mode_bins") begin
      list = test_name == "workload" ? "workload_256x64_alpha" : "mode_bins_256x64";
      answer_delay_max = 50;
      cmp_gap_percent = 0;
      alpha_gap_percent = 0;
    end else if (test_name == "modes") begin
      list = "skip_mixed_128x64,simple_sharp_48x48,simple_64x32,nofilter_32x32,mixed_16x48,normal_sharp2_32x32";
      ready_low_percent = 25;
      cmp_gap_percent = 20;
      alpha_gap_percent = 20;
    end else if (test_name == "partitions") begin
      // An alpha frame runs here because this host never pauses. Some of its MBs
      // then reach hand-over while the loop filter and reconstruction have held
      // the tile store for four cycles, with the MB's last tile word not yet written.
      list = "parts8_16x160,parts8_256x144,drops_noise_16x320_p2,alpha_ramp_256x128";
      answer_delay_min = 50;
      answer_delay_max = 50;
      cmp_gap_percent = 0;
    end else if (test_name == "wide") begin
      list = "wide_2048x32_bpred,wide_2045x24_bpred";
      ready_low_percent = 10;
    end else if (test_name == "alpha_methods") begin
      list = "alpha_best_33x17,alpha_horizontal_64x32,alpha_vertical_48x32,alpha_gradient_40x40";
      ready_low_percent = 20;
      alpha_gap_percent = 20;
    end else if (test_name == "alpha_recovery") begin
      list = {"err_start_code_alpha,alpha_horizontal_64x32,alpha_vertical_48x32,err_truncated_alpha,",
              "alpha_small_32x16,alpha_gradient_64x32"};
      ready_low_percent = 20;
      alpha_gap_percent = 20;
    end else if (test_name == "header_errors") begin
      list = {"err_start_code,flat_16x16,width_2064x16,flat_16x16,err_part_table,flat_16x16,",
              "err_truncated,flat_16x16,err_not_key_frame,flat_16x16,err_height_zero,warn_short_tokens,",
              "used0_32x32,mid0_32x64,unused0_48x16,unused1_48x16,skiprow0_64x32,used1_32x32"};
      ready_low_percent = 20;
    end else if (test_name == "core_reset" || test_name == "fabric_reset") begin
      list = "alpha_horizontal_64x32";
      ready_low_percent = 20;
      cmp_gap_percent = 20;
      alpha_gap_percent = 20;
    end else if (test_name == "short_core_reset") begin
      list = "alpha_horizontal_64x32";
      ready_low_percent = 20;
      cmp_gap_percent = 20;
      alpha_gap_percent = 20;
    end else if (test_name == "config_ahead") begin
      list = "parts4_48x80,err_start_code_alpha,alpha_horizontal_64x32";
      answer_delay_max = 100;
      ready_low_percent = 10;
    end else if (test_name == "late_answer") begin
      list = {"simple_64x32,noise_48x32_q20,skip_128x64,mixed_64x64_seg4,err_part_table,parts2_32x48,",
              "alpha_horizontal_64x32,alpha_vertical_48x32,mid0_32x64,parts2_32x48,skiprow0_64x32,parts4_48x80"};
      ready_low_percent = 10;
    end else if (test_name == "token_requests") begin
      list = "parts2_32x48,parts4_48x80,parts8_16x160,skipped_13x21_p2";
      answer_delay_max = 200;
      ready_low_percent = 20;
      cycles_per_mb_limit = 6000;
    end else if (test_name == "token_rate") begin
      list = "tokens_256x64_alpha";
      answer_delay_max = 0;
      cmp_gap_percent = 0;
      alpha_gap_percent = 0;
    end else if (test_name == "bin_rate") begin
      list = "rate_i16_512x64,rate_sparse_512x64,rate_mixed_256x64,tokens_256x64_alpha";
      answer_delay_min = 2;
      answer_delay_max = 20;
      cmp_gap_percent = 0;
      alpha_gap_percent = 0;
    end else if (test_name == "backpressure") begin
      list = "alpha_gradient_40x40,parts4_48x80";
      answer_delay_max = 150;
      ready_low_percent = 75;
      cmp_gap_percent = 50;
      alpha_gap_percent = 50;
      cycles_per_mb_limit = 6000;
    end else if (test_name == "tall") begin
      // one MB column of 1,024 rows, whose chroma plane is 8,192 rows high
      list = "tall_16x16383";
    end else if (test_name == "first_warning") begin
      list = "first3_16x16,flat_16x16,first0_16x16,first111_64x64,first98_32x32,first16_48x80";
      ready_low_percent = 20;
    end else if (test_name == "one_byte") begin
      list = "first1_32x32,first1_48x32,rows1_16x96,rows1_16x160,last1_16x128";
      ready_low_percent = 20;
    end else begin
      fail({"unknown test ", test_name});
    end
    void'($value$plusargs("cases=%s", list));
    case_names.delete();
    split_cases(list);
    if (case_names.size() == 0) fail("no cases");
  endtask

  task automatic run_test();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "mode_bins")
      test_mode_bins();
    else if (test_name == "partitions")
      test_frames(1'b1);
    else if (test_name == "alpha_recovery")
      test_alpha_recovery();
    else if (test_name == "header_errors")
      test_header_errors();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "fabric_reset")
      test_fabric_reset();
    else if (test_name == "short_core_reset")
      test_short_core_reset();
    else if (test_name == "config_ahead")
      test_config_ahead();
    else if (test_name == "late_answer")
      test_late_answer();
    else if (test_name == "token_requests")
      test_token_requests();
    else if (test_name == "token_rate")
      test_token_rate();
    else if (test_name == "bin_rate")
      test_bin_rate();
    else
      test_frames(1'b0);
  endtask

  // main sequence
  // A run may chain tests (+test=late_answer,token_requests), each with its own settings and cases.
  initial begin
    string tests;
    string run_tests[$];
    int    start;
    int    seed;
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    void'($value$plusargs("vectors=%s", vector_dir));
    if (vector_dir.len() > 0 && vector_dir[vector_dir.len() - 1] != 8'h2f) vector_dir = {vector_dir, "/"};
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("idle_gap=%d", idle_gap));

    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == 8'h2c) begin
        if (i > start) run_tests.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    test_name = run_tests[0];
    set_up_test();

    // Power-on reset, with the first configuration offered as it ends. Both
    // pins stay low for 40 core cycles (25 fabric cycles at 1.25 ns), well
    // past the two synchroniser flops of each domain and the FIFO clear
    // handshake, whose request and acknowledge each cross two more flops.
    watch(20000, "reset status after power-on");
    repeat (40) @(posedge clk_core);
    @(posedge clk_fabric);
    #0.3;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    reset_start_cycle = 0;
    reset_grace = 0;
    reset_quiet_last = fabric_cycles + 2;

    foreach (run_tests[i]) begin
      if (i != 0) begin
        wait_host_idle();
        test_name = run_tests[i];
        set_up_test();
      end
      run_test();
    end
    finish_run();
  end

  // token decoder probe of test=token_rate, built only by make bench-lanes
  bit     token_probe = 1'b0;
  longint token_bins = 0;
  longint token_decode_cycles = 0;

`ifdef BENCH_STAGE_COUNTS
  always @(posedge clk_core) begin
    if (token_probe) begin
      token_bins += longint'(dut.u_token.advance);
      token_decode_cycles += longint'(dut.u_token.state == 3'd3 && dut.u_token.fifo_room
                                      && (dut.u_token.end_room || dut.u_token.block != 5'd23));
    end
  end

  // Unit cycle counts per MB, built only by make bench-lanes. They cover the
  // window that mb_cycles measures. The MB buffers are timed from the start of
  // reconstruction and from its first tile-store write to the packer's
  // release, since with three buffers a third of that time bounds the rate.
  localparam int STAGE_EVENTS = 14;

  longint stage_count [STAGE_EVENTS];
  longint stage_window [STAGE_EVENTS];
  longint buffer_starts [$];
  longint buffer_writes [$];
  longint buffer_hold = 0;
  longint buffer_hold_window = 0;
  longint write_hold = 0;
  longint write_hold_window = 0;
  int     buffer_releases = 0;
  int     buffer_releases_window = 0;
  int     stage_headers = 0;

  initial begin
    foreach (stage_count[i]) begin
      stage_count[i] = 0;
      stage_window[i] = 0;
    end
  end

  always @(posedge clk_core) begin
    logic [STAGE_EVENTS-1:0] event_now;
    logic                    in_window;
    longint                  started;
    longint                  written;

    event_now[0]  = dut.u_parser.u_mode_parser.step;
    event_now[1]  = dut.u_parser.u_mode_parser.bool_decode && !dut.u_parser.u_mode_parser.bool_ready;
    event_now[2]  = dut.u_parser.u_mode_parser.handoff && !dut.u_parser.u_mode_parser.push;
    event_now[3]  = dut.info_valid && !dut.info_ready;
    event_now[4]  = dut.res_valid && !dut.res_ready;
    event_now[5]  = dut.u_recon.start;
    event_now[6]  = (dut.res_valid && !dut.res_ready && dut.res_block == 5'd0 && dut.u_recon.credits == 2'd0)
                    || (dut.u_recon.word_pending && !dut.recon_tile_req);
    event_now[7]  = !dut.res_valid;
    event_now[8]  = dut.u_filter.u_sequencer.running;
    event_now[9]  = dut.mb_done_ready && !dut.mb_done_valid;
    event_now[10] = dut.mb_done_valid && !dut.mb_done_ready;
    event_now[11] = dut.emit_valid && !dut.emit_ready;
    event_now[12] = dut.packer_tile_req && !dut.packer_tile_gnt;
    event_now[13] = dut.pix_valid && !dut.pix_ready;

    // Counts start again at each measured frame, so a run of several frames
    // (test=bin_rate) reports its last one.
    if (alpha_headers == 0 && stage_headers != 0) begin
      foreach (stage_count[i]) stage_count[i] = 0;
      buffer_hold = 0;
      write_hold = 0;
      buffer_releases = 0;
    end

    in_window = measure_alpha && alpha_headers >= 1;
    if (in_window) begin
      for (int i = 0; i < STAGE_EVENTS; i++)
        stage_count[i] += longint'(event_now[i]);
    end

    // buffers are released in the order reconstruction takes them
    if (dut.recon_tile_req && dut.recon_tile_gnt && dut.recon_tile_addr % 6'd12 == 6'd0)
      buffer_writes.push_back(core_cycles);
    if (dut.u_recon.start && dut.res_block == 5'd0)
      buffer_starts.push_back(core_cycles);
    if (dut.u_recon.buf_free && buffer_starts.size() != 0 && buffer_writes.size() != 0) begin
      started = buffer_starts.pop_front();
      written = buffer_writes.pop_front();
      if (in_window && started >= alpha_first_cycle) begin
        buffer_hold += core_cycles - started;
        write_hold += core_cycles - written;
        buffer_releases++;
      end
    end

    if (alpha_headers != stage_headers) begin
      stage_headers = alpha_headers;
      stage_window = stage_count;
      buffer_hold_window = buffer_hold;
      write_hold_window = write_hold;
      buffer_releases_window = buffer_releases;
    end
  end

  final begin
    real steps;
    real hold;
    real held_written;
    if (stage_headers >= 2) begin
      steps = real'(stage_headers - 1);
      hold = buffer_releases_window == 0 ? 0.0 : real'(buffer_hold_window) / real'(buffer_releases_window);
      held_written = buffer_releases_window == 0 ? 0.0 : real'(write_hold_window) / real'(buffer_releases_window);
      $display("stage counts: cycles per MB over %0d MB steps at LANES = %0d", stage_headers - 1, LANES);
      $display("stage mode_parser: %.1f bins, %.1f waiting for bytes, %.1f waiting at hand-off",
               stage_window[0] / steps, stage_window[1] / steps, stage_window[2] / steps);
      $display("stage token_decoder: %.1f with its MB record held by the transform", stage_window[3] / steps);
      $display("stage transform: %.1f with a block held by reconstruction", stage_window[4] / steps);
      $display("stage reconstruction: %.1f blocks, %.1f waiting for an MB buffer, %.1f without a block",
               stage_window[5] / steps, stage_window[6] / steps, stage_window[7] / steps);
      $display("stage loop_filter: %.1f running, %.1f waiting for reconstruction, %.1f waiting for a strip, %.1f with an emit held",
               stage_window[8] / steps, stage_window[9] / steps, stage_window[10] / steps, stage_window[11] / steps);
      $display("stage output_packer: %.1f waiting for the tile store, %.1f held by the pixel port",
               stage_window[12] / steps, stage_window[13] / steps);
      $display("stage mb_buffer: %.1f cycles from reconstruction start and %.1f from its first write to release, 3 buffers",
               hold, held_written);
    end
  end
`endif

endmodule
