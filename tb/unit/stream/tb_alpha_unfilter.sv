// Unit testbench of alpha_unfilter against the cases written by alpha_expect.py
`timescale 1ps/1ps

module tb_alpha_unfilter;
  import harissa_pkg::*;

  logic clk = 1'b0;
  always #625 clk = ~clk;

  logic                 rst = 1'b1;
  frame_cfg_t           cfg;
  logic                 cfg_valid = 1'b0;
  logic                 frame_start = 1'b0;
  logic                 hdr_error_valid = 1'b0;
  logic                 alpha_valid;
  logic                 alpha_ready;
  logic [31:0]          alpha_data;
  logic                 alpha_last;
  logic                 ts_req;
  logic                 ts_gnt;
  logic                 ts_we;
  logic [5:0]           ts_addr;
  logic [255:0]         ts_wdata;
  logic                 alpha_free = 1'b0;
  logic                 alpha_mb_valid;
  logic                 alpha_mb_ready = 1'b0;
  logic                 alpha_mb_buffer;
  logic [MB_X_BITS-1:0] alpha_mb_x;
  logic [MB_Y_BITS-1:0] alpha_mb_y;
  logic                 alpha_done;
  logic                 alpha_error;

  alpha_unfilter dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .cfg             (cfg),
    .cfg_valid       (cfg_valid),
    .frame_start     (frame_start),
    .hdr_error_valid (hdr_error_valid),
    .alpha_valid     (alpha_valid),
    .alpha_ready     (alpha_ready),
    .alpha_data      (alpha_data),
    .alpha_last      (alpha_last),
    .tile_req          (ts_req),
    .tile_gnt          (ts_gnt),
    .tile_we           (ts_we),
    .tile_addr         (ts_addr),
    .tile_wdata        (ts_wdata),
    .alpha_free      (alpha_free),
    .alpha_mb_valid  (alpha_mb_valid),
    .alpha_mb_ready  (alpha_mb_ready),
    .alpha_mb_buffer (alpha_mb_buffer),
    .alpha_mb_x      (alpha_mb_x),
    .alpha_mb_y      (alpha_mb_y),
    .alpha_done      (alpha_done),
    .alpha_error     (alpha_error)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // case data
  logic [31:0] words [0:8191];
  logic [8:0]  expected [0:32767];
  int          word_count;
  int          mb_columns;
  int          mb_count;

  // alpha source: beats 0 .. word_count + extra - 1, tlast on beat tlast_at
  int  source_rate = 80;
  int  beat_index;
  int  beat_total;
  int  tlast_at;
  int  zero_from;
  bit  source_on = 1'b0;

  assign alpha_data = (beat_index < word_count) ? words[beat_index] : 32'h5a5a5a5a;
  assign alpha_last = (beat_index == tlast_at);

  always @(posedge clk) begin
    if (alpha_valid && alpha_ready)
      beat_index <= beat_index + 1;
    if (!source_on || (alpha_valid && alpha_ready && beat_index + 1 >= beat_total))
      alpha_valid <= 1'b0;
    else if (!alpha_valid || alpha_ready)
      alpha_valid <= ($urandom % 100) < source_rate;
  end

  // tile store
  logic [255:0] tile_store [64];
  int           grant_rate = 70;
  logic         grant_open = 1'b0;

  // The grant is drawn once a cycle and stays stable through it, as the tile store's arbiter gives it.
  // The unit's clock gates sample it while the clock is low.
  always @(posedge clk)
    grant_open <= ($urandom % 100) < grant_rate;

  always_comb ts_gnt = ts_req && grant_open;

  always @(posedge clk) begin
    if (ts_req && ts_gnt) begin
      if (!ts_we)
        fail("alpha unfilter read the tile store");
      if (ts_addr < 6'd48)
        fail($sformatf("alpha write to word %0d", ts_addr));
      tile_store[ts_addr] <= ts_wdata;
    end
  end

  // packer side: take each alpha MB, compare its buffer, free it later
  int     mbs_checked = 0;
  longint last_hand_over;
  int take_delay_max = 30;

  task automatic check_mb(input int buffer, input int mb_x, input int mb_y);
    int mb;
    int mismatches;
    mb = mb_y * mb_columns + mb_x;
    mismatches = 0;
    if (mb != mbs_checked)
      fail($sformatf("alpha MB (%0d, %0d) out of order", mb_x, mb_y));
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        logic [8:0] want;
        logic [7:0] got;
        int         position;
        want = expected[mb * 256 + r * 16 + c];
        got = tile_store[48 + 8 * buffer + 2 * (r / 4) + c / 8][64 * (r % 4) + 8 * (c % 8) +: 8];
        position = mb * 64 + r * 4 + c / 4;
        if (position > zero_from)
          want = 9'h100;
        if (want[8] && got != want[7:0]) begin
          mismatches++;
          if (mismatches < 4)
            fail($sformatf("MB (%0d, %0d) pixel (%0d, %0d): %02h, expected %02h", mb_x, mb_y, r, c, got,
                           want[7:0]));
        end
      end
    end
    mbs_checked++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (!rst && alpha_mb_valid) begin
        repeat ($urandom % take_delay_max) @(posedge clk);
        #1;
        alpha_mb_ready = 1'b1;
        last_hand_over = $time;
        check_mb(alpha_mb_buffer, alpha_mb_x, alpha_mb_y);
        fork
          automatic int delay = 1 + ($urandom % take_delay_max);
          begin
            repeat (delay) @(posedge clk);
            #1;
            alpha_free = 1'b1;
            @(posedge clk);
            #1;
            alpha_free = 1'b0;
          end
        join_none
        @(posedge clk);
        #1;
        alpha_mb_ready = 1'b0;
      end
    end
  end

  // frame helpers
  task automatic begin_frame(input int width, input int height, input int method, input bit alpha_on);
    cfg = '0;
    cfg.width = 14'(width);
    cfg.height = 14'(height);
    cfg.mb_cols_m1 = MB_X_BITS'((width + 15) / 16 - 1);
    cfg.mb_rows_m1 = MB_Y_BITS'((height + 15) / 16 - 1);
    cfg.alpha_on = alpha_on;
    cfg.alpha_method = 2'(method);
    mb_columns = (width + 15) / 16;
    mbs_checked = 0;
    @(posedge clk);
    #1;
    frame_start = 1'b1;
    @(posedge clk);
    #1;
    frame_start = 1'b0;
    repeat ($urandom % 20) @(posedge clk);
    if (alpha_done)
      fail("alpha_done before the frame's alpha was read");
  endtask

  task automatic wait_done(input int limit, input string what);
    int cycles;
    cycles = 0;
    while (!alpha_done && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!alpha_done)
      fail($sformatf("%s: alpha_done not raised", what));
    repeat (40) @(posedge clk);
    source_on = 1'b0;
  endtask

  task automatic run_case(input string directory, input int index, input int width, input int height,
                          input int method, input int mbs, input int early_tlast, input int extra);
    string what;
    int    cycles;
    what = $sformatf("case %0d (%0d x %0d, method %0d)", index, width, height, method);
    $readmemh($sformatf("%s/case_%0d_in.hex", directory, index), words);
    $readmemh($sformatf("%s/case_%0d_out.hex", directory, index), expected);
    word_count = mbs * 64;
    mb_count = mbs;
    beat_index = 0;
    beat_total = (early_tlast >= 0) ? early_tlast + 1 : word_count + extra;
    tlast_at = beat_total - 1;
    zero_from = (early_tlast >= 0) ? early_tlast : 1 << 30;

    begin_frame(width, height, method, 1'b1);
    @(posedge clk);
    #1;
    cfg_valid = 1'b1;
    source_on = 1'b1;
    cycles = 0;
    while (mbs_checked < mbs && cycles < 400 * mbs + 2000) begin
      @(posedge clk);
      cycles++;
    end
    if (mbs_checked != mbs)
      fail($sformatf("%s: %0d of %0d MBs handed over", what, mbs_checked, mbs));
    wait_done(2000, what);
    if (beat_index != beat_total)
      fail($sformatf("%s: %0d of %0d beats taken", what, beat_index, beat_total));
    if (alpha_error != (early_tlast >= 0 || extra != 0))
      fail($sformatf("%s: alpha_error %0d", what, alpha_error));
    cfg_valid = 1'b0;
  endtask

  // A header error: the whole alpha plane is drained and no MB is handed over.
  task automatic aborted_frame(input int beats);
    word_count = 0;
    beat_index = 0;
    beat_total = beats;
    tlast_at = beats - 1;
    begin_frame(32, 32, 1, 1'b1);
    source_on = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    hdr_error_valid = 1'b1;
    @(posedge clk);
    #1;
    hdr_error_valid = 1'b0;
    wait_done(4000, "aborted frame");
    if (beat_index != beats || mbs_checked != 0)
      fail($sformatf("aborted frame: %0d beats drained, %0d MBs", beat_index, mbs_checked));
  endtask

  initial begin
    string directory;
    int    file;
    int    index;
    int    width;
    int    height;
    int    method;
    int    mbs;
    int    cases;
    int    seed;
    alpha_valid = 1'b0;
    cfg = '0;
    if (!$value$plusargs("cases=%s", directory))
      directory = ".";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    file = $fopen($sformatf("%s/cases.txt", directory), "r");
    if (file == 0) begin
      $display("FAIL tb_alpha_unfilter (no cases in %s)", directory);
      $finish;
    end
    index = 0;
    cases = 0;
    while ($fscanf(file, "%d %d %d %d", width, height, method, mbs) == 4) begin
      source_rate = 40 + ($urandom % 61);
      grant_rate = 30 + ($urandom % 71);
      take_delay_max = 1 + ($urandom % 60);
      run_case(directory, index, width, height, method, mbs, -1, 0);
      cases++;
      // framing faults on the same data: an early tlast, then a missing one
      if (index == 1) begin
        run_case(directory, index, width, height, method, mbs, mbs * 64 / 2 + 5, 0);
        run_case(directory, index, width, height, method, mbs, -1, 7);
        // An early tlast in the last MB, taken while the packer still holds both alpha buffers: the plane
        // has ended, so alpha_done must follow without another beat.
        take_delay_max = 200;
        run_case(directory, index, width, height, method, mbs, mbs * 64 - 2, 0);
        run_case(directory, index, width, height, method, mbs, (mbs - 1) * 64, 0);
        take_delay_max = 1 + ($urandom % 60);
        aborted_frame(37);
        begin_frame(48, 16, 0, 1'b0);
        @(posedge clk);
        #1;
        cfg_valid = 1'b1;
        repeat (3) @(posedge clk);
        if (!alpha_done)
          fail("frame without alpha: alpha_done not raised at once");
        cfg_valid = 1'b0;
      end
      index++;
    end
    $fclose(file);

    // full rate: the last case with the stream, the tile store and the packer never waiting
    source_rate = 100;
    grant_rate = 100;
    take_delay_max = 1;
    begin
      longint start;
      start = $time;
      run_case(directory, index - 1, width, height, method, mbs, -1, 0);
      $display("%0d cases; last case at full rate: %0d MBs, %0d core cycles per MB including the checks",
               cases, mbs, int'((last_hand_over - start) / 1250) / mbs);
    end

    if (errors == 0)
      $display("PASS tb_alpha_unfilter");
    else
      $display("FAIL tb_alpha_unfilter (%0d errors)", errors);
    $finish;
  end

endmodule
