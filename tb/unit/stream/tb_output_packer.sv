// Unit testbench of output_packer: packet format, masking and status insertion against hand-computed packets
`timescale 1ps/1ps

module tb_output_packer;
  import harissa_pkg::*;

  logic clk = 1'b0;
  always #625 clk = ~clk;

  logic                 rst = 1'b1;
  frame_cfg_t           cfg;
  logic                 frame_start = 1'b0;
  logic                 hdr_error_valid = 1'b0;
  logic [7:0]           hdr_error_code = 8'd0;
  logic                 warning = 1'b0;
  logic [7:0]           unknown_packets = 8'd0;
  logic                 frame_done;
  logic                 emit_valid = 1'b0;
  logic                 emit_ready;
  emit_t                emit;
  logic                 alpha_mb_valid = 1'b0;
  logic                 alpha_mb_ready;
  logic                 alpha_mb_buffer = 1'b0;
  logic [MB_X_BITS-1:0] alpha_mb_x = '0;
  logic [MB_Y_BITS-1:0] alpha_mb_y = '0;
  logic                 alpha_done = 1'b0;
  logic                 alpha_error = 1'b0;
  logic                 req_valid = 1'b0;
  logic                 req_ready;
  logic [7:0]           req_tag = 8'd0;
  logic [7:0]           req_length = 8'd0;
  logic [7:0]           req_frame = 8'd0;
  logic [31:0]          req_offset = 32'd0;
  logic                 query_valid = 1'b0;
  logic                 query_ready;
  logic                 ts_req;
  logic                 ts_gnt;
  logic [5:0]           ts_addr;
  logic [255:0]         ts_rdata;
  logic                 buf_free;
  logic                 strip_free;
  logic                 alpha_free;
  logic                 pix_valid;
  logic                 pix_ready;
  logic [127:0]         pix_data;
  logic [15:0]          pix_keep;
  logic [3:0]           pix_user;
  logic                 pix_last;

  output_packer #(.LANES(4)) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .frame_start     (frame_start),
    .hdr_error_valid (hdr_error_valid),
    .hdr_error_code  (hdr_error_code),
    .warning         (warning),
    .first_warning   (1'b0),
    .unknown_packets (unknown_packets),
    .frame_done      (frame_done),
    .emit_valid      (emit_valid),
    .emit_ready      (emit_ready),
    .emit            (emit),
    .alpha_mb_valid  (alpha_mb_valid),
    .alpha_mb_ready  (alpha_mb_ready),
    .alpha_mb_buffer (alpha_mb_buffer),
    .alpha_mb_x      (alpha_mb_x),
    .alpha_mb_y      (alpha_mb_y),
    .alpha_done      (alpha_done),
    .alpha_error     (alpha_error),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_tag         (req_tag),
    .req_length      (req_length),
    .req_frame       (req_frame),
    .req_offset      (req_offset),
    .query_valid     (query_valid),
    .query_ready     (query_ready),
    .reset_by_core   (1'b1),
    .reset_by_fabric (1'b0),
    .tile_req          (ts_req),
    .tile_gnt          (ts_gnt),
    .tile_addr         (ts_addr),
    .tile_rdata        (ts_rdata),
    .buf_free        (buf_free),
    .strip_free      (strip_free),
    .alpha_free      (alpha_free),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_keep        (pix_keep),
    .pix_user        (pix_user),
    .pix_last        (pix_last)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // tile store: byte k of word w holds w * 5 + k * 3 + 1
  int  grant_rate = 100;
  int  ready_rate = 100;
  int  reads = 0;

  function automatic logic [7:0] stored_byte(input int word, input int index);
    return 8'(word * 5 + index * 3 + 1);
  endfunction

  logic grant_open = 1'b0;

  // The grant is drawn once a cycle and stays stable through it, as the tile store's arbiter gives it.
  always @(posedge clk)
    grant_open <= ($urandom % 100) < grant_rate;

  always_comb ts_gnt = ts_req && grant_open;

  // The tile store registers the request, so the word is valid only in the
  // second cycle after the grant; every other cycle shows a marker.
  logic       read_pending = 1'b0;
  logic [5:0] read_addr;

  always @(posedge clk) begin
    if (ts_req && ts_gnt)
      reads++;
    read_pending <= ts_req && ts_gnt;
    read_addr <= ts_addr;
    if (read_pending) begin
      for (int k = 0; k < 32; k++)
        ts_rdata[8 * k +: 8] <= stored_byte(read_addr, k);
    end else begin
      ts_rdata <= {8{32'hdeadbeef}};
    end
    pix_ready <= ($urandom % 100) < ready_rate;
  end

  // expected beats
  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [3:0]   user;
    logic         last;
  } beat_t;

  beat_t expected_pixels[$];
  beat_t expected_status[$];

  function automatic beat_t header(input logic [7:0] kind, input int x, input int y, input int rows);
    beat_t beat;
    beat.data = {72'd0, 8'(rows), 16'(y), 16'(x), 8'h00, kind};
    beat.keep = 16'hffff;
    beat.user = 4'b0001;
    beat.last = 1'b0;
    return beat;
  endfunction

  // luma and alpha row k of a block whose words start at base, laid out as in the tile store map
  function automatic beat_t luma_row(input int base, input int k, input logic [15:0] keep, input bit last);
    beat_t beat;
    for (int c = 0; c < 16; c++)
      beat.data[8 * c +: 8] = stored_byte(base + 2 * (k / 4) + c / 8, 8 * (k % 4) + c % 8);
    beat.keep = keep;
    beat.user = 4'b0000;
    beat.last = last;
    return beat;
  endfunction

  function automatic beat_t chroma_row(input int u_word, input int v_word, input int k, input logic [15:0] keep,
                                       input bit last);
    beat_t beat;
    for (int c = 0; c < 8; c++) begin
      beat.data[8 * c +: 8]      = stored_byte(u_word, 8 * k + c);
      beat.data[64 + 8 * c +: 8] = stored_byte(v_word, 8 * k + c);
    end
    beat.keep = keep;
    beat.user = 4'b0000;
    beat.last = last;
    return beat;
  endfunction

  task automatic expect_luma(input logic [7:0] kind, input int base, input int first_row, input int x, input int y,
                             input int rows, input logic [15:0] keep);
    expected_pixels.push_back(header(kind, x, y, rows));
    for (int k = 0; k < rows; k++)
      expected_pixels.push_back(luma_row(base, first_row + k, keep, k == rows - 1));
  endtask

  task automatic expect_chroma(input int u_word, input int v_word, input int x, input int y, input int rows,
                               input logic [15:0] keep);
    expected_pixels.push_back(header(PKT_PIX_UV, x, y, rows));
    for (int k = 0; k < rows; k++)
      expected_pixels.push_back(chroma_row(u_word, v_word, k, keep, k == rows - 1));
  endtask

  function automatic beat_t status(input logic [127:0] data);
    beat_t beat;
    beat.data = data;
    beat.keep = 16'hffff;
    beat.user = 4'b0011;
    beat.last = 1'b1;
    return beat;
  endfunction

  // output checker
  bit in_packet = 1'b0;
  int beats_seen = 0;

  function automatic bit same(input beat_t want, input beat_t got);
    if (want.user[1] && want.data[7:0] == PKT_FRAME_DONE)
      got.data[95:64] = want.data[95:64];
    if (want.keep != got.keep || want.user != got.user || want.last != got.last)
      return 1'b0;
    for (int k = 0; k < 16; k++)
      if (want.keep[k] && want.data[8 * k +: 8] != got.data[8 * k +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    beat_t got;
    beat_t want;
    if (!rst && pix_valid && pix_ready) begin
      beats_seen++;
      got.data = pix_data;
      got.keep = pix_keep;
      got.user = pix_user;
      got.last = pix_last;
      if (pix_user[1]) begin
        if (in_packet)
          fail("status beat inside a pixel packet");
        if (expected_status.size() == 0) begin
          fail($sformatf("unexpected status beat %h", pix_data));
        end else begin
          want = expected_status.pop_front();
          if (!same(want, got))
            fail($sformatf("status beat %h, expected %h", pix_data, want.data));
        end
      end else begin
        if (expected_pixels.size() == 0) begin
          fail($sformatf("unexpected pixel beat %h", pix_data));
        end else begin
          want = expected_pixels.pop_front();
          if (!same(want, got))
            fail($sformatf("pixel beat %h keep %h user %b last %b, expected %h keep %h user %b last %b",
                           pix_data, pix_keep, pix_user, pix_last, want.data, want.keep, want.user, want.last));
        end
        in_packet = !pix_last;
      end
    end
  end

  // credit pulses
  int buf_frees = 0;
  int strip_frees = 0;
  int alpha_frees = 0;

  always @(posedge clk) begin
    if (!rst && buf_free)
      buf_frees++;
    if (!rst && strip_free)
      strip_frees++;
    if (!rst && alpha_free)
      alpha_frees++;
  end

  // drivers
  task automatic send_emit(input logic [1:0] kind, input logic [1:0] buffer, input int x, input int y);
    emit.kind = kind;
    emit.buffer = buffer;
    emit.mb_x = MB_X_BITS'(x);
    emit.mb_y = MB_Y_BITS'(y);
    emit_valid = 1'b1;
    do @(posedge clk); while (!emit_ready);
    #1;
    emit_valid = 1'b0;
  endtask

  task automatic offer_alpha(input logic buffer, input int x, input int y);
    alpha_mb_buffer = buffer;
    alpha_mb_x = MB_X_BITS'(x);
    alpha_mb_y = MB_Y_BITS'(y);
    alpha_mb_valid = 1'b1;
    do @(posedge clk); while (!alpha_mb_ready);
    #1;
    alpha_mb_valid = 1'b0;
  endtask

  task automatic send_request(input logic [7:0] tag, input int length, input int offset, input logic [7:0] frame);
    req_tag = tag;
    req_length = 8'(length);
    req_frame = frame;
    req_offset = 32'(offset);
    req_valid = 1'b1;
    do @(posedge clk); while (!req_ready);
    #1;
    req_valid = 1'b0;
  endtask

  task automatic send_query();
    query_valid = 1'b1;
    do @(posedge clk); while (!query_ready);
    #1;
    query_valid = 1'b0;
  endtask

  task automatic start_frame(input int width, input int height, input bit alpha_on);
    cfg = '0;
    cfg.width = 14'(width);
    cfg.height = 14'(height);
    cfg.mb_cols_m1 = MB_X_BITS'((width + 15) / 16 - 1);
    cfg.mb_rows_m1 = MB_Y_BITS'((height + 15) / 16 - 1);
    cfg.alpha_on = alpha_on;
    alpha_done = 1'b0;
    @(posedge clk);
    #1;
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    frame_start = 1'b0;
  endtask

  task automatic drain(input int cycles);
    int guard;
    guard = 0;
    while ((expected_pixels.size() != 0 || expected_status.size() != 0) && guard < cycles) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= cycles)
      fail($sformatf("%0d pixel and %0d status beats still expected", expected_pixels.size(),
                     expected_status.size()));
  endtask

  task automatic frame_40x36(input bit with_request);
    int request_at;
    // 40 x 36: three MB columns (the last 8 pixels wide), three MB rows (the last 4 rows high)
    start_frame(40, 36, 1'b1);

    // MB (2, 0) top rows from buffer 1: 8 luma columns, chroma width 20 leaves 4
    expect_luma(PKT_PIX_Y, 12, 0, 32, 0, 12, 16'h00ff);
    expect_chroma(20, 22, 16, 0, 4, 16'h0f0f);
    // MB (1, 2) bottom rows from strip 0: below the height, no packet
    // MB (0, 1) bottom rows from strip 1: rows 28-31, chroma 12-15
    expect_luma(PKT_PIX_Y, 40, 0, 0, 28, 4, 16'hffff);
    expect_chroma(42, 43, 0, 12, 4, 16'hffff);
    // MB (1, 2) top rows from buffer 2: only rows 32-35, chroma 16-17
    expect_luma(PKT_PIX_Y, 24, 0, 16, 32, 4, 16'hffff);
    expect_chroma(32, 34, 8, 16, 2, 16'hffff);
    // alpha of MB (2, 2) from alpha buffer 1: rows 32-35, 8 columns
    expect_luma(PKT_PIX_A, 56, 0, 32, 32, 4, 16'h00ff);

    fork
      begin
        send_emit(EMIT_ROWS_TOP, 2'd1, 2, 0);
        send_emit(EMIT_ROWS_BOTTOM, 2'd0, 1, 2);
        send_emit(EMIT_ROWS_BOTTOM, 2'd1, 0, 1);
        send_emit(EMIT_ROWS_TOP, 2'd2, 1, 2);
        send_emit(EMIT_STEP_END, 2'd0, 2, 2);
        send_emit(EMIT_FRAME_END, 2'd0, 0, 0);
      end
      begin
        repeat (30) @(posedge clk);
        offer_alpha(1'b1, 2, 2);
      end
      begin
        if (with_request) begin
          request_at = 3 + ($urandom % 40);
          repeat (request_at) @(posedge clk);
          expected_status.push_back(status({64'd0, 32'd4096, 8'ha7, 8'd64, 8'd1, PKT_REQUEST}));
          send_request(8'd1, 64, 4096, 8'ha7);
          expected_status.push_back(status({96'd0, 16'd2048, 8'd4, PKT_CAPABILITY}));
          send_query();
        end
      end
    join

    drain(2000);
    repeat (20) @(posedge clk);
    if (expected_status.size() != 0 || dut.state_q != 0)
      fail("frame done sent before alpha_done");
    warning = 1'b1;
    unknown_packets = 8'd3;
    alpha_error = 1'b1;
    expected_status.push_back(status({32'd0, 32'd0, 32'd1, 8'd3, 7'd0, 1'b1, ERR_ALPHA_FRAME, PKT_FRAME_DONE}));
    alpha_done = 1'b1;
    drain(200);
    warning = 1'b0;
    unknown_packets = 8'd0;
    alpha_error = 1'b0;
  endtask

  // Frame done carries the cycle count, so it is checked field by field here.
  int frames_done = 0;

  always @(posedge clk) begin
    if (!rst && pix_valid && pix_ready && pix_user[1] && pix_data[7:0] == PKT_FRAME_DONE) begin
      frames_done++;
      if (pix_data[95:64] == 32'd0)
        fail("frame done with a zero cycle count");
      if (!frame_done)
        fail("frame_done did not pulse with the frame done beat");
    end else if (!rst && frame_done) begin
      fail("frame_done without a frame done beat");
    end
  end

  initial begin
    int start_cycle;
    int end_cycle;
    int cycle;
    cycle = 0;
    cfg = '0;
    emit = '0;
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b0;
    expected_status.push_back(status({118'd0, 1'b0, 1'b1, PKT_RESET}));
    drain(100);

    // hand-computed packets, no back-pressure
    frame_40x36(1'b0);
    if (buf_frees != 2 || strip_frees != 2 || alpha_frees != 1)
      fail($sformatf("credit pulses %0d %0d %0d, expected 2 2 1", buf_frees, strip_frees, alpha_frees));

    // the same with back-pressure, grant contention, a request and a query
    grant_rate = 40;
    ready_rate = 50;
    frame_40x36(1'b1);
    grant_rate = 100;
    ready_rate = 100;

    // header error: frame done with the code and no MB
    start_frame(64, 64, 1'b0);
    expected_status.push_back(status({32'd0, 32'd0, 32'd0, 8'd0, 7'd0, 1'b0, 8'd2, PKT_FRAME_DONE}));
    @(posedge clk);
    #1;
    hdr_error_valid = 1'b1;
    hdr_error_code = 8'd2;
    @(posedge clk);
    #1;
    hdr_error_valid = 1'b0;
    repeat (5) @(posedge clk);
    alpha_done = 1'b1;
    drain(200);

    // one interior MB step of a 2,048-wide frame with alpha: 45 beats
    start_frame(2048, 64, 1'b1);
    expect_luma(PKT_PIX_Y, 36, 0, 16, 12, 4, 16'hffff);
    expect_chroma(38, 39, 8, 4, 4, 16'hffff);
    expect_luma(PKT_PIX_Y, 0, 0, 0, 16, 12, 16'hffff);
    expect_chroma(8, 10, 0, 8, 4, 16'hffff);
    expect_luma(PKT_PIX_A, 48, 0, 16, 16, 16, 16'hffff);
    alpha_mb_buffer = 1'b0;
    alpha_mb_x = 7'd1;
    alpha_mb_y = 10'd1;
    alpha_mb_valid = 1'b1;
    start_cycle = beats_seen;
    fork
      begin
        send_emit(EMIT_ROWS_BOTTOM, 2'd0, 1, 0);
        send_emit(EMIT_ROWS_TOP, 2'd0, 0, 1);
        send_emit(EMIT_STEP_END, 2'd0, 1, 1);
      end
      begin
        while (!alpha_mb_ready) @(posedge clk);
        #1;
        alpha_mb_valid = 1'b0;
      end
      begin
        cycle = 0;
        while (expected_pixels.size() != 0 && cycle < 1000) begin
          @(posedge clk);
          cycle++;
        end
      end
    join
    end_cycle = beats_seen;
    $display("MB step: %0d beats in %0d core cycles with no back-pressure", end_cycle - start_cycle, cycle);
    if (end_cycle - start_cycle != 45 || cycle > 100)
      fail("MB step over 100 core cycles");
    send_emit(EMIT_FRAME_END, 2'd0, 0, 0);
    alpha_done = 1'b1;
    expected_status.push_back(status({32'd0, 32'd0, 32'd1, 8'd0, 7'd0, 1'b0, 8'd0, PKT_FRAME_DONE}));
    drain(200);

    if (frames_done != 4)
      fail($sformatf("%0d frame done beats, expected 4", frames_done));
    if (errors == 0)
      $display("PASS tb_output_packer");
    else
      $display("FAIL tb_output_packer (%0d errors)", errors);
    $finish;
  end

endmodule
