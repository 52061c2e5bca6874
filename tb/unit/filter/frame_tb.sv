// Loop filter and tile store on a whole small frame. Stand-in clients write the
// unfiltered MBs (reconstruction), read every emitted row (output packer) and add
// alpha traffic; a monitor checks the line-buffer accesses and their latency cycle by cycle.
module frame_tb
  import harissa_pkg::*;
#(
  parameter int LANES = 4
);

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // case file
  int          columns;
  int          rows;
  int          simple;
  int          mb_count;
  filter_strength_t [3:0][1:0] fstrength;
  logic [6:0]  info_x [$];
  logic [9:0]  info_y [$];
  logic [1:0]  info_segment [$];
  logic        info_bpred [$];
  logic        info_coded [$];
  logic [255:0] mb_word [$];
  int          emit_count;
  logic [1:0]  expected_kind [$];
  logic [6:0]  expected_x [$];
  logic [9:0]  expected_y [$];
  int          expected_word_count [$];
  logic [255:0] expected_word [$];
  int          lb_count;
  logic        lb_expected_write [$];
  logic        lb_expected_chroma [$];
  logic [7:0]  lb_expected_addr [$];
  logic [255:0] lb_expected_data [$];

  int errors = 0;
  int stall;
  logic loaded = 1'b0;

  initial begin
    string path;
    int file;
    int a, b, c, d, e;
    logic [255:0] word;

    if (!$value$plusargs("case=%s", path))
      path = "frame_case.txt";
    if (!$value$plusargs("stall=%d", stall))
      stall = 1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    void'($fscanf(file, "%h %h %h", columns, rows, simple));
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++) begin
        void'($fscanf(file, "%h %h %h", a, b, c));
        fstrength[s][p].limit = 8'(a);
        fstrength[s][p].ilevel = 6'(b);
        fstrength[s][p].hev_thresh = 2'(c);
      end
    mb_count = columns * rows;
    for (int n = 0; n < mb_count; n++) begin
      void'($fscanf(file, "%h %h %h %h %h", a, b, c, d, e));
      info_x.push_back(7'(a));
      info_y.push_back(10'(b));
      info_segment.push_back(2'(c));
      info_bpred.push_back(d[0]);
      info_coded.push_back(e[0]);
      for (int k = 0; k < 12; k++) begin
        void'($fscanf(file, "%h", word));
        mb_word.push_back(word);
      end
    end
    void'($fscanf(file, "%h", emit_count));
    for (int n = 0; n < emit_count; n++) begin
      void'($fscanf(file, "%h %h %h %h", a, b, c, d));
      expected_kind.push_back(2'(a));
      expected_x.push_back(7'(b));
      expected_y.push_back(10'(c));
      expected_word_count.push_back(d);
      for (int k = 0; k < d; k++) begin
        void'($fscanf(file, "%h", word));
        expected_word.push_back(word);
      end
    end
    $fclose(file);

    file = $fopen({path, ".lb"}, "r");
    void'($fscanf(file, "%h", lb_count));
    for (int n = 0; n < lb_count; n++) begin
      void'($fscanf(file, "%h %h %h %h", a, b, c, word));
      lb_expected_write.push_back(a[0]);
      lb_expected_chroma.push_back(b[0]);
      lb_expected_addr.push_back(8'(c));
      lb_expected_data.push_back(word);
    end
    $fclose(file);
    loaded = 1'b1;
  end

  // design under test
  frame_cfg_t cfg;
  logic       mb_done_valid;
  logic       mb_done_ready;
  mb_info_t   mb_done_info;
  logic [1:0] mb_done_buffer;
  logic       emit_valid;
  logic       emit_ready;
  emit_t      emit;
  logic       strip_free;

  logic         filter_req;
  logic         filter_gnt;
  logic         filter_we;
  logic [3:0]   filter_write_select;
  logic [5:0]   filter_addr;
  logic [255:0] filter_wdata;
  logic         reconstruction_req;
  logic         reconstruction_gnt;
  logic [5:0]   reconstruction_addr;
  logic [255:0] reconstruction_wdata;
  logic         alpha_req;
  logic         alpha_gnt;
  logic         alpha_we;
  logic [5:0]   alpha_addr;
  logic         packer_req;
  logic         packer_gnt;
  logic [5:0]   packer_addr;
  logic [255:0] rdata;

  always_comb begin
    cfg = '0;
    cfg.mb_cols_m1 = 7'(columns - 1);
    cfg.mb_rows_m1 = 10'(rows - 1);
    cfg.filter_simple = simple[0];
  end

  loop_filter #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .cfg            (cfg),
    .fstrength      (fstrength),
    .mb_done_valid  (mb_done_valid),
    .mb_done_ready  (mb_done_ready),
    .mb_done_info   (mb_done_info),
    .mb_done_buffer (mb_done_buffer),
    .emit_valid     (emit_valid),
    .emit_ready     (emit_ready),
    .emit           (emit),
    .strip_free     (strip_free),
    .tile_req       (filter_req),
    .tile_gnt       (filter_gnt),
    .tile_we        (filter_we),
    .tile_write_select (filter_write_select),
    .tile_addr      (filter_addr),
    .tile_wdata     (filter_wdata),
    .tile_rdata     (rdata)
  );

  tile_store u_tile_store (
    .clk                  (clk),
    .rst                  (rst),
    .filter_req           (filter_req),
    .filter_gnt           (filter_gnt),
    .filter_we            (filter_we),
    .filter_write_select  (filter_write_select),
    .filter_addr          (filter_addr),
    .filter_wdata         (filter_wdata),
    .reconstruction_req   (reconstruction_req),
    .reconstruction_write_select ({4{reconstruction_req}}),
    .reconstruction_gnt   (reconstruction_gnt),
    .reconstruction_we    (1'b1),
    .reconstruction_addr  (reconstruction_addr),
    .reconstruction_wdata (reconstruction_wdata),
    .alpha_req            (alpha_req),
    .alpha_write_select   ({4{alpha_req && alpha_we}}),
    .alpha_gnt            (alpha_gnt),
    .alpha_we             (alpha_we),
    .alpha_addr           (alpha_addr),
    .alpha_wdata          ('0),
    .packer_req           (packer_req),
    .packer_gnt           (packer_gnt),
    .packer_we            (1'b0),
    .packer_addr          (packer_addr),
    .packer_wdata         ('0),
    .rdata                (rdata)
  );

  // Stimulus changes 1 ps after the rising edge and outputs are sampled on the
  // falling edge, to stay clear of the gated clock inside the filter.
  task automatic after_edge();
    @(posedge clk);
    #1;
  endtask

  // reconstruction: writes MB n into buffer n mod 3, three credits, one back per freed buffer
  int written = 0;
  int buffers_freed = 0;

  initial begin
    reconstruction_req = 1'b0;
    wait (loaded);
    repeat (5) after_edge();
    rst = 1'b0;
    for (int n = 0; n < mb_count; n++) begin
      while (n >= 3 + buffers_freed)
        after_edge();
      for (int k = 0; k < 12; k++) begin
        reconstruction_req = 1'b1;
        reconstruction_addr = 6'(12 * (n % 3) + k);
        reconstruction_wdata = mb_word[12 * n + k];
        @(negedge clk);
        while (!reconstruction_gnt)
          @(negedge clk);
        after_edge();
        reconstruction_req = 1'b0;
        if (stall != 0 && ($urandom % 4) == 0)
          after_edge();
      end
      written = n + 1;
    end
  end

  // hand-over to the loop filter, in order
  initial begin
    mb_done_valid = 1'b0;
    mb_done_info = '0;
    mb_done_buffer = '0;
    wait (!rst);
    for (int n = 0; n < mb_count; n++) begin
      while (written <= n)
        after_edge();
      mb_done_valid = 1'b1;
      mb_done_info = '0;
      mb_done_info.mode.mb_x = info_x[n];
      mb_done_info.mode.mb_y = info_y[n];
      mb_done_info.mode.segment = info_segment[n];
      mb_done_info.mode.ymode = info_bpred[n] ? B_PRED : DC_PRED;
      mb_done_info.coded = info_coded[n];
      mb_done_info.last_in_frame = (n == mb_count - 1);
      mb_done_buffer = 2'(n % 3);
      @(negedge clk);
      while (!mb_done_ready)
        @(negedge clk);
      after_edge();
      mb_done_valid = 1'b0;
    end
  end

  // output packer: takes each emit, reads its words and frees the buffer or strip
  int emitted = 0;
  int word_index = 0;
  int expected_strip = 0;
  logic frame_done = 1'b0;

  initial begin
    emit_ready = 1'b0;
    packer_req = 1'b0;
    strip_free = 1'b0;
    wait (!rst);
    while (!frame_done) begin
      emit_ready = (stall == 0) || (($urandom % 3) != 0);
      @(negedge clk);
      if (!(emit_valid && emit_ready)) begin
        after_edge();
      end else begin
        logic [1:0] kind;
        logic [1:0] buffer;
        logic [6:0] x;
        logic [9:0] y;
        int n;
        kind = emit.kind;
        buffer = emit.buffer;
        x = emit.mb_x;
        y = emit.mb_y;
        after_edge();
        emit_ready = 1'b0;
        if (emitted >= emit_count) begin
          $display("error: emit beyond the expected %0d", emit_count);
          errors++;
        end else if (kind != expected_kind[emitted] || x != expected_x[emitted]
                     || (kind != EMIT_FRAME_END && y != expected_y[emitted])) begin
          $display("error: emit %0d is kind %0d (%0d, %0d), expected kind %0d (%0d, %0d)", emitted,
                   kind, x, y, expected_kind[emitted], expected_x[emitted], expected_y[emitted]);
          errors++;
        end
        n = int'(y) * columns + int'(x);
        if (kind == EMIT_ROWS_TOP && int'(buffer) != n % 3) begin
          $display("error: emit %0d names buffer %0d for MB %0d", emitted, buffer, n);
          errors++;
        end
        if (kind == EMIT_ROWS_BOTTOM) begin
          if (int'(buffer) != expected_strip) begin
            $display("error: emit %0d names strip %0d, expected %0d", emitted, buffer, expected_strip);
            errors++;
          end
          expected_strip = 1 - expected_strip;
        end
        if (kind == EMIT_ROWS_TOP || kind == EMIT_ROWS_BOTTOM) begin
          int words;
          words = (kind == EMIT_ROWS_TOP) ? 8 : 4;
          for (int k = 0; k < words; k++) begin
            int offset;
            if (kind == EMIT_ROWS_TOP)
              offset = 12 * int'(buffer) + ((k < 6) ? k : (k == 6 ? 8 : 10));
            else
              offset = TS_STRIP_BASE + 4 * int'(buffer) + k;
            packer_req = 1'b1;
            packer_addr = 6'(offset);
            @(negedge clk);
            while (!packer_gnt)
              @(negedge clk);
            after_edge();
            packer_req = 1'b0;
            // read data is valid two cycles after the grant
            @(posedge clk);
            @(negedge clk);
            if (rdata !== expected_word[word_index + k]) begin
              errors++;
              if (errors < 20)
                $display("error: emit %0d word %0d (MB %0d, %0d):\n  got      %h\n  expected %h", emitted, k,
                         x, y, rdata, expected_word[word_index + k]);
            end
          end
          word_index += words;
          after_edge();
          if (kind == EMIT_ROWS_TOP)
            buffers_freed++;
          else begin
            strip_free = 1'b1;
            after_edge();
            strip_free = 1'b0;
          end
        end
        if (kind == EMIT_FRAME_END)
          frame_done = 1'b1;
        emitted++;
      end
    end
  end

  // Alpha traffic: for every MB taken by the filter, eight writes and eight reads
  // of an alpha buffer at the alpha client's priority, as the alpha unfilter and
  // the packer's alpha packet would make. The data is not checked.
  int alpha_due = 0;

  always @(negedge clk) begin
    if (!rst && mb_done_valid && mb_done_ready)
      alpha_due++;
  end

  initial begin
    alpha_req = 1'b0;
    alpha_we = 1'b0;
    alpha_addr = '0;
    wait (!rst);
    for (int n = 0; n < mb_count; n++) begin
      while (alpha_due <= n)
        after_edge();
      for (int k = 0; k < 16; k++) begin
        alpha_req = 1'b1;
        alpha_we = (k < 8);
        alpha_addr = 6'(TS_ALPHA_BASE + 8 * (n % 2) + k % 8);
        @(negedge clk);
        while (!alpha_gnt)
          @(negedge clk);
        after_edge();
        alpha_req = 1'b0;
      end
    end
  end

  // line-buffer monitor: order, addresses, write data and read latency
  int lb_index = 0;
  int lb_reads = 0;

  typedef struct {
    int          issue_cycle;
    int          index;
  } lb_read_t;

  lb_read_t lb_pending [$];
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (!rst) begin
      // a write issued in the last cycle is sampled by the macros at the coming edge
      if (dut.u_lb_y.ce_q || dut.u_lb_c.ce_q) begin
        if (dut.u_lb_y.we_q || dut.u_lb_c.we_q) begin
          if (dut.lb_wdata !== lb_expected_data[lb_index - 1]) begin
            $display("error: line-buffer write %0d data\n  got      %h\n  expected %h", lb_index - 1,
                     dut.lb_wdata, lb_expected_data[lb_index - 1]);
            errors++;
          end
        end
      end

      // reads: macro output after edge 1, pair register after edge 2, carry queue after edge 3
      foreach (lb_pending[i]) begin
        int age;
        logic [255:0] expected;
        logic [255:0] slot;
        age = cycle - lb_pending[i].issue_cycle;
        expected = lb_expected_data[lb_pending[i].index];
        if (age == 2) begin
          if ((lb_expected_chroma[lb_pending[i].index] ? {dut.u_lb_c.hi_rdata, dut.u_lb_c.lo_rdata}
                                                       : {dut.u_lb_y.hi_rdata, dut.u_lb_y.lo_rdata}) !== expected) begin
            $display("error: line-buffer read %0d: macro output wrong one cycle after sampling", lb_pending[i].index);
            errors++;
          end
        end
        if (age == 3) begin
          if ((lb_expected_chroma[lb_pending[i].index] ? dut.u_lb_c.rdata : dut.u_lb_y.rdata) !== expected) begin
            $display("error: line-buffer read %0d: pair register wrong", lb_pending[i].index);
            errors++;
          end
          if (!dut.lb_land) begin
            $display("error: line-buffer read %0d: no load into the filter register at edge 3", lb_pending[i].index);
            errors++;
          end
        end
        if (age == 4) begin
          int pair;
          pair = int'(lb_expected_addr[lb_pending[i].index][0]);
          for (int half = 0; half < 2; half++)
            for (int c = 0; c < 16; c++)
              slot[128 * half + 8 * c +: 8] = dut.carry[c / 4][2 * pair + half][c % 4];
          if (slot !== expected) begin
            $display("error: line-buffer read %0d: filter register wrong at edge 3\n  got      %h\n  expected %h",
                     lb_pending[i].index, slot, expected);
            errors++;
          end
        end
      end
      while (lb_pending.size() > 0 && cycle - lb_pending[0].issue_cycle >= 4)
        void'(lb_pending.pop_front());

      if (dut.lb_y_req || dut.lb_c_req) begin
        if (lb_index >= lb_count) begin
          $display("error: line-buffer access beyond the expected %0d", lb_count);
          errors++;
        end else if (dut.lb_we != lb_expected_write[lb_index] || dut.lb_c_req != lb_expected_chroma[lb_index]
                     || dut.lb_addr != lb_expected_addr[lb_index]) begin
          $display("error: line-buffer access %0d is we %0d chroma %0d address %0d, expected we %0d chroma %0d address %0d",
                   lb_index, dut.lb_we, dut.lb_c_req, dut.lb_addr, lb_expected_write[lb_index],
                   lb_expected_chroma[lb_index], lb_expected_addr[lb_index]);
          errors++;
        end
        if (!dut.lb_we) begin
          lb_read_t read;
          read.issue_cycle = cycle;
          read.index = lb_index;
          lb_pending.push_back(read);
          lb_reads++;
        end
        lb_index++;
      end
    end
  end

  // Tile-store accesses and throughput. A step counts from the cycle its MB is
  // taken to the cycle the filter is ready for the next one; steps at a row end
  // carry the row-end work as well, so the steady-state figure leaves them out.
  int filter_accesses = 0;
  int steps = 0;
  int step_cycles = 0;
  int steady_steps = 0;
  int steady_cycles = 0;
  int step_start = 0;
  int step_accesses = 0;
  int step_x = 0;
  int interval_count = 0;
  int interval_cycles = 0;
  logic in_step = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      if (filter_gnt)
        filter_accesses++;
      if (in_step && filter_gnt)
        step_accesses++;
      if (in_step && mb_done_ready) begin
        in_step = 1'b0;
        steps++;
        step_cycles += cycle - step_start;
        if (step_x != columns - 1) begin
          steady_steps++;
          steady_cycles += cycle - step_start;
        end
      end
      if (mb_done_valid && mb_done_ready) begin
        if (mb_done_info.mode.mb_x != '0 && steps > 0) begin
          interval_count++;
          interval_cycles += cycle - step_start;
        end
        in_step = 1'b1;
        step_start = cycle;
        step_x = int'(mb_done_info.mode.mb_x);
      end
    end
  end

  initial begin
    wait (loaded);
    wait (!rst);
    while (!frame_done && cycle < 200000)
      @(posedge clk);
    repeat (10) @(posedge clk);
    if (!frame_done) begin
      $display("error: frame did not finish");
      errors++;
    end
    if (emitted != emit_count || lb_index != lb_count) begin
      $display("error: %0d of %0d emits, %0d of %0d line-buffer accesses", emitted, emit_count, lb_index, lb_count);
      errors++;
    end
    $display("frame %0d x %0d MBs, LANES %0d, %s filter: %0d emits, %0d line-buffer accesses (%0d reads checked at 3 cycles)",
             columns, rows, LANES, simple ? "simple" : "normal", emitted, lb_index, lb_reads);
    $display("tile-store accesses by the filter: %0d in all, %0.1f per MB step",
             filter_accesses, real'(step_accesses) / steps);
    $display("THROUGHPUT LANES %0d: %0.1f filter cycles per MB step away from row ends, %0.1f over all steps",
             LANES, steady_steps ? real'(steady_cycles) / steady_steps : 0.0, real'(step_cycles) / steps);
    $display("INTERVAL LANES %0d: %0.1f cycles between MBs taken within a row, with reconstruction, packer and alpha traffic",
             LANES, interval_count ? real'(interval_cycles) / interval_count : 0.0);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
