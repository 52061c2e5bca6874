// Mode parser with its bool decoder and record FIFO, checked against the reference model
`timescale 1ns / 1ps

module mode_parser_tb;
  import harissa_pkg::*;

  localparam int MAX_BYTES = 1 << 20;
  localparam int MAX_MBS   = 1 << 17;
  localparam int TIMEOUT   = 40000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  // case files
  logic [7:0]  partition [MAX_BYTES];
  logic [31:0] info [10];
  logic [88:0] modes_expect [MAX_MBS];

  int unsigned byte_count;
  int unsigned mb_count;
  int unsigned stall;
  int unsigned budget;
  int unsigned restart_at;
  string       case_dir;

  // DUT ports
  logic        init;
  logic        byte_valid;
  logic        byte_ready;
  logic [7:0]  byte_data;
  logic        byte_real;
  logic        bool_decode;
  logic [7:0]  bool_prob;
  logic        bool_ready;
  logic        bool_bin;

  logic        frame_start;
  logic        start;
  logic [MB_X_BITS-1:0] mb_cols_m1;
  logic [MB_Y_BITS-1:0] mb_rows_m1;
  logic        segment_update_map;
  logic [2:0][7:0] segment_probs;
  logic        skip_enabled;
  logic [7:0]  skip_prob;

  logic        actx_req;
  logic        actx_gnt;
  logic        actx_we;
  logic [7:0]  actx_addr;
  logic [31:0] actx_wdata;
  logic [31:0] actx_rdata;

  logic        record_valid;
  logic        record_ready;
  mb_mode_t    record;
  logic        done;
  logic        busy;

  logic        mode_valid;
  logic        mode_ready;
  mb_mode_t    mode;

  partition_bool_decoder u_bool_decoder (
    .clk        (clk),
    .rst        (rst),
    .init       (init),
    .byte_valid (byte_valid),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_real  (byte_real),
    .decode     (bool_decode),
    .prob       (bool_prob),
    .ready      (bool_ready),
    .bin        (bool_bin),
    .past_end   ()
  );

  mode_parser u_dut (
    .clk                (clk),
    .rst                (rst),
    .frame_start        (frame_start),
    .start              (start),
    .mb_cols_m1         (mb_cols_m1),
    .mb_rows_m1         (mb_rows_m1),
    .segment_update_map (segment_update_map),
    .segment_probs      (segment_probs),
    .skip_enabled       (skip_enabled),
    .skip_prob          (skip_prob),
    .bool_decode        (bool_decode),
    .bool_prob          (bool_prob),
    .bool_ready         (bool_ready),
    .bool_bin           (bool_bin),
    .actx_req           (actx_req),
    .actx_gnt           (actx_gnt),
    .actx_we            (actx_we),
    .actx_addr          (actx_addr),
    .actx_wdata         (actx_wdata),
    .actx_rdata         (actx_rdata),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record             (record),
    .done               (done),
    .busy               (busy)
  );

  mode_fifo u_mode_fifo (
    .clk         (clk),
    .rst         (rst),
    .flush       (frame_start),
    .push_valid  (record_valid),
    .push_ready  (record_ready),
    .push_record (record),
    .pop_valid   (mode_valid),
    .pop_ready   (mode_ready),
    .pop_record  (mode)
  );

  longint cycle = 0;
  int     errors;
  logic   feeding;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    if (errors < 10)
      $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // partition bytes, zeros past the end as the format's decoder reads them
  int unsigned byte_index = 0;

  assign byte_data = byte_index < byte_count ? partition[byte_index] : 8'd0;
  assign byte_real = byte_index < byte_count;

  always @(posedge clk) begin
    if (init)
      byte_index <= 0;
    else if (byte_valid && byte_ready)
      byte_index <= byte_index + 1;
    byte_valid <= feeding && (stall == 0 || $urandom_range(3) >= stall);
  end

  // Above-context memory words 128 to 255, with a token decoder that takes
  // the port first. A read of a word not yet written in this frame fails,
  // because row 0 has no MB above.
  logic [31:0] memory [256];
  logic        written [256];
  logic        token_busy;

  assign actx_gnt = actx_req && !token_busy;

  always @(posedge clk) begin
    token_busy <= stall != 0 && $urandom_range(3) < stall;
    actx_rdata <= $urandom;
    if (frame_start) begin
      for (int k = 0; k < 256; k++)
        written[k] <= 1'b0;
    end else if (actx_req && actx_gnt) begin
      if (!actx_addr[7])
        fail($sformatf("access to word %0d", actx_addr));
      if (actx_we) begin
        memory[actx_addr]  <= actx_wdata;
        written[actx_addr] <= 1'b1;
      end else begin
        if (!written[actx_addr])
          fail($sformatf("read of word %0d before it was written", actx_addr));
        actx_rdata <= memory[actx_addr];
      end
    end
  end

  // cycles in which the parser asks for a bin and the bool decoder has none
  int bool_waits = 0;

  always @(posedge clk) begin
    if (frame_start)
      bool_waits <= 0;
    else if (bool_decode && !bool_ready)
      bool_waits <= bool_waits + 1;
  end

  // record checks and push cycles
  int     record_count = 0;
  longint push_cycle [MAX_MBS];
  int     push_count = 0;

  always @(posedge clk) begin
    mode_ready <= stall == 0 || $urandom_range(3) >= stall;
    if (frame_start) begin
      record_count <= 0;
      push_count   <= 0;
    end else if (record_valid && record_ready && push_count < MAX_MBS) begin
      push_cycle[push_count] <= cycle;
      push_count <= push_count + 1;
    end
    if (mode_valid && mode_ready && !frame_start) begin
      if (record_count >= int'(mb_count))
        fail("record past the last MB");
      else if (mode !== modes_expect[record_count])
        fail($sformatf("MB %0d: %h, expected %h", record_count, mode, modes_expect[record_count]));
      record_count <= record_count + 1;
    end
  end

  // one frame: bool decoder set up, bytes fed, modes started
  task automatic run_frame(input int stop_after);
    feeding     <= 1'b0;
    frame_start <= 1'b1;
    init        <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    init        <= 1'b0;
    feeding     <= 1'b1;
    repeat (4) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    fork
      begin
        while (!(done && !busy && record_count == int'(mb_count)) && !(stop_after > 0 && record_count >= stop_after))
          @(posedge clk);
      end
      begin
        repeat (TIMEOUT) @(posedge clk);
        fail($sformatf("timeout after %0d of %0d MBs", record_count, mb_count));
      end
    join_any
    disable fork;
  endtask

  // steady state: push to push, from the second MB on
  task automatic report_rate();
    longint interval;
    longint longest;
    longint total;
    longest = 0;
    total   = 0;
    for (int k = 1; k < push_count; k++) begin
      interval = push_cycle[k] - push_cycle[k - 1];
      total += interval;
      if (interval > longest)
        longest = interval;
    end
    if (push_count > 1) begin
      $display("FIGURE mode_cycles_per_mb max %0d mean %0.2f over %0d MBs, %0d bool decoder waits", longest,
               real'(total) / real'(push_count - 1), push_count - 1, bool_waits);
      if (budget != 0 && longest > longint'(budget))
        fail($sformatf("%0d cycles per MB, budget %0d", longest, budget));
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL: no +case=DIR");
      $finish;
    end
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("budget=%d", budget))
      budget = 0;
    if (!$value$plusargs("restart=%d", restart_at))
      restart_at = 0;

    $readmemh({case_dir, "/partition.hex"}, partition);
    $readmemh({case_dir, "/info.hex"}, info);
    $readmemh({case_dir, "/modes.hex"}, modes_expect);
    byte_count         = info[0];
    mb_count           = info[1];
    mb_cols_m1         = MB_X_BITS'(info[2]);
    mb_rows_m1         = MB_Y_BITS'(info[3]);
    segment_update_map = info[4][0];
    segment_probs      = {info[7][7:0], info[6][7:0], info[5][7:0]};
    skip_enabled       = info[8][0];
    skip_prob          = info[9][7:0];

    errors      = 0;
    cycle       = 0;
    init        = 1'b0;
    start       = 1'b0;
    frame_start = 1'b0;
    feeding     = 1'b0;
    for (int k = 0; k < 256; k++)
      memory[k] = $urandom;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // a frame cut short by the next frame start, then the whole frame
    if (restart_at != 0)
      run_frame(int'(restart_at));
    run_frame(0);

    if (record_count != int'(mb_count))
      fail($sformatf("%0d of %0d MBs", record_count, mb_count));
    repeat (8) @(posedge clk);
    if (busy || actx_req || record_valid)
      fail("parser active after its last MB");
    report_rate();

    if (errors == 0)
      $display("PASS %s", case_dir);
    else
      $display("FAIL %s: %0d errors", case_dir, errors);
    $finish;
  end

endmodule
