// Tile store checked cycle by cycle against a reference model of the specification, Tile store
`timescale 1ns / 1ps

module tile_store_tb;

  localparam int CLIENTS        = 4;
  localparam int FILTER         = 0;
  localparam int RECONSTRUCTION = 1;
  localparam int ALPHA          = 2;
  localparam int PACKER         = 3;
  localparam int ERRORS_SHOWN   = 20;
  localparam int TRACE_DEPTH    = 8;
  localparam int IDLE_TIMEOUT   = 2000;

  typedef struct {
    longint       start;
    bit           write;
    logic [5:0]   address;
    logic [255:0] data;
    longint       grant_at;      // -1: any cycle
    bit           check_word;    // read: compare with word as well as the model
    logic [255:0] word;
    string        label;
  } request_t;

  typedef struct {
    longint       due;
    longint       grant;
    int           client;
    logic [5:0]   address;
    logic [255:0] model_word;
    bit           check_word;
    logic [255:0] word;
    string        label;
  } read_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // client ports
  logic               req          [CLIENTS];
  logic               we           [CLIENTS];
  logic [5:0]         addr         [CLIENTS];
  logic [255:0]       wdata        [CLIENTS];
  logic [3:0]         write_select [CLIENTS];
  logic [CLIENTS-1:0] gnt;
  logic [255:0]       rdata;

  tile_store u_dut (
    .clk                         (clk),
    .rst                         (rst),
    .filter_req                  (req[FILTER]),
    .filter_gnt                  (gnt[FILTER]),
    .filter_we                   (we[FILTER]),
    .filter_write_select         (write_select[FILTER]),
    .filter_addr                 (addr[FILTER]),
    .filter_wdata                (wdata[FILTER]),
    .reconstruction_req          (req[RECONSTRUCTION]),
    .reconstruction_write_select (write_select[RECONSTRUCTION]),
    .reconstruction_gnt          (gnt[RECONSTRUCTION]),
    .reconstruction_we           (we[RECONSTRUCTION]),
    .reconstruction_addr         (addr[RECONSTRUCTION]),
    .reconstruction_wdata        (wdata[RECONSTRUCTION]),
    .alpha_req                   (req[ALPHA]),
    .alpha_write_select          (write_select[ALPHA]),
    .alpha_gnt                   (gnt[ALPHA]),
    .alpha_we                    (we[ALPHA]),
    .alpha_addr                  (addr[ALPHA]),
    .alpha_wdata                 (wdata[ALPHA]),
    .packer_req                  (req[PACKER]),
    .packer_gnt                  (gnt[PACKER]),
    .packer_we                   (1'b0),
    .packer_addr                 (addr[PACKER]),
    .packer_wdata                (256'd0),
    .rdata                       (rdata)
  );

  // bench state
  longint       cycle;
  int           errors;
  int           latency;
  int unsigned  seed;
  request_t     requests [CLIENTS][$];
  bit           presented [CLIENTS];
  read_t        reads [$];
  logic [255:0] model [64];
  string        trace [$];
  string        client_names [CLIENTS] = '{"filter", "reconstruction", "alpha", "packer"};

  // reset schedule: high for reset_from <= cycle < reset_until
  longint       reset_from;
  longint       reset_until;

  // access granted last cycle, performed this cycle
  bit           pending_valid;
  request_t     pending;
  longint       pending_grant;
  int           pending_client;

  // random run
  bit           random_run;
  int           request_percent;
  logic [5:0]   hot_words [4];

  // coverage counts
  int           grants [CLIENTS];
  int           reads_checked;
  int           writes_performed;
  int           read_after_write;
  int           dropped_in_reset;
  int           performed_in_reset;
  int           reset_pulses;
  longint       last_write_cycle;
  logic [5:0]   last_write_address;

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors == 1) begin
      $display("trace to the first error (cycle: rst req gnt, packer first | granted access | rdata[63:0]):");
      foreach (trace[i]) $display("  %s", trace[i]);
    end
    if (errors <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void push_request(int client, longint start, bit write, logic [5:0] address,
                                       logic [255:0] data, longint grant_at, bit check_word, logic [255:0] word,
                                       string label);
    request_t request;
    request.start      = start;
    request.write      = write;
    request.address    = address;
    request.data       = data;
    request.grant_at   = grant_at;
    request.check_word = check_word;
    request.word       = word;
    request.label      = label;
    requests[client].push_back(request);
  endfunction

  function automatic void push(int client, longint start, bit write, logic [5:0] address,
                               logic [255:0] data, longint grant_at, string label);
    push_request(client, start, write, address, data, grant_at, 1'b0, '0, label);
  endfunction

  // a read whose word the case knows
  function automatic void push_read(int client, longint start, logic [5:0] address, longint grant_at,
                                    logic [255:0] word, string label);
    push_request(client, start, 1'b0, address, '0, grant_at, 1'b1, word, label);
  endfunction

  // stimulus, just after the edge that opens the cycle
  function automatic void drive();
    rst = (cycle >= reset_from && cycle < reset_until);

    if (random_run) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (requests[c].size() == 0 && $urandom_range(99) < request_percent) begin
          bit write;
          logic [5:0] address;
          case (c)
            RECONSTRUCTION: write = 1'b1;
            PACKER:         write = 1'b0;
            default:        write = 1'($urandom_range(1));
          endcase
          address = $urandom_range(1) ? hot_words[$urandom_range(3)] : 6'($urandom_range(63));
          push(c, cycle, write, address, write ? random_word() : '0, -1, "random");
        end
      end
    end

    for (int c = 0; c < CLIENTS; c++) begin
      presented[c] = requests[c].size() > 0 && requests[c][0].start <= cycle;
      if (presented[c]) begin
        req[c]   = 1'b1;
        we[c]    = requests[c][0].write;
        addr[c]  = requests[c][0].address;
        wdata[c] = requests[c][0].data;
      end else begin
        // idle clients drive noise, so that only registered values can reach the memory
        req[c]   = 1'b0;
        we[c]    = (c == PACKER) ? 1'b0 : 1'($urandom_range(1));
        addr[c]  = 6'($urandom_range(63));
        wdata[c] = random_word();
      end
      write_select[c] = {4{req[c] && we[c]}};
    end
  endfunction

  // model and checks, at the falling edge
  function automatic void check();
    int winner;
    logic [CLIENTS-1:0] expected_gnt;

    // this cycle's grant, in fixed priority
    winner = -1;
    for (int c = CLIENTS - 1; c >= 0; c--) if (presented[c]) winner = c;
    expected_gnt = (winner >= 0) ? CLIENTS'(1) << winner : '0;

    trace.push_back($sformatf("%0d: %b %b%b%b%b %b | %s | %h", cycle, rst, req[PACKER], req[ALPHA],
                              req[RECONSTRUCTION], req[FILTER], gnt,
                              (winner < 0) ? "-" : $sformatf("%s %s %0d", client_names[winner],
                                                             we[winner] ? "write" : "read", addr[winner]),
                              rdata[63:0]));
    if (trace.size() > TRACE_DEPTH) void'(trace.pop_front());

    // the access granted last cycle reaches the memory
    if (pending_valid) begin
      if (pending.write) begin
        model[pending.address] = pending.data;
        writes_performed++;
        last_write_cycle   = cycle;
        last_write_address = pending.address;
      end else begin
        read_t read;
        if (last_write_cycle == cycle - 1 && last_write_address == pending.address) read_after_write++;
        read.due        = pending_grant + latency;
        read.grant      = pending_grant;
        read.client     = pending_client;
        read.address    = pending.address;
        read.model_word = model[pending.address];
        read.check_word = pending.check_word;
        read.word       = pending.word;
        read.label      = pending.label;
        reads.push_back(read);
      end
      if (rst) performed_in_reset++;
      pending_valid = 1'b0;
    end

    // read data due this cycle
    while (reads.size() > 0 && reads[0].due <= cycle) begin
      read_t read;
      read = reads.pop_front();
      reads_checked++;
      if (rdata !== read.model_word) begin
        error($sformatf("%s read of word %0d granted in cycle %0d (%s): rdata %h, model %h",
                        client_names[read.client], read.address, read.grant, read.label, rdata[63:0],
                        read.model_word[63:0]));
      end
      if (read.check_word && read.model_word !== read.word) begin
        error($sformatf("%s read of word %0d granted in cycle %0d (%s): model %h, case expects %h",
                        client_names[read.client], read.address, read.grant, read.label, read.model_word[63:0],
                        read.word[63:0]));
      end
    end

    // a request presented in reset is not performed, and its client returns to idle
    if (rst) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (presented[c]) begin
          void'(requests[c].pop_front());
          dropped_in_reset++;
        end
      end
      return;
    end

    if (gnt !== expected_gnt) begin
      error($sformatf("grants %b (packer first) for requests %b%b%b%b, expected %b", gnt, req[PACKER], req[ALPHA],
                      req[RECONSTRUCTION], req[FILTER], expected_gnt));
    end
    if (winner >= 0) begin
      pending        = requests[winner].pop_front();
      pending_valid  = 1'b1;
      pending_grant  = cycle;
      pending_client = winner;
      grants[winner]++;
      if (pending.grant_at >= 0 && pending.grant_at != cycle) begin
        error($sformatf("%s %s granted in cycle %0d, expected in cycle %0d", client_names[winner], pending.label,
                        cycle, pending.grant_at));
      end
    end
  endfunction

  task automatic run_cycle();
    @(posedge clk);
    cycle++;
    #1;
    drive();
    @(negedge clk);
    check();
  endtask

  task automatic run_until_idle();
    longint limit;
    bit busy;
    limit = cycle + IDLE_TIMEOUT;
    do begin
      run_cycle();
      busy = pending_valid || reads.size() > 0 || cycle < reset_until;
      for (int c = 0; c < CLIENTS; c++) busy |= requests[c].size() > 0;
    end while (busy && cycle < limit);
    if (busy) error("requests still waiting at the timeout");
    repeat (2) run_cycle();
  endtask

  // a write, then a read of the same word in the next cycle
  task automatic write_then_read(int writer, int reader, logic [5:0] address, string label);
    longint start;
    logic [255:0] data;
    start = cycle + 2;
    data = random_word();
    push(writer, start, 1'b1, address, data, start, {label, " write"});
    push_read(reader, start + 1, address, start + 1, data, {label, " read"});
    run_until_idle();
  endtask

  initial begin
    logic [255:0] data [4];
    logic [255:0] old_word [4];
    longint       start;
    int           random_cycles;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("expect_latency=%d", latency)) latency = 2;
    if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 4000;
    void'($urandom(seed));
    $display("seed %0d, expected read latency %0d", seed, latency);

    cycle = 0;
    reset_from = 0;
    reset_until = 4;
    last_write_cycle = -10;
    for (int c = 0; c < CLIENTS; c++) begin
      req[c] = 1'b0;
      we[c] = 1'b0;
      addr[c] = '0;
      wdata[c] = '0;
      write_select[c] = '0;
    end

    // every word known before the cases
    for (int w = 0; w < 64; w++) push(FILTER, reset_until, 1'b1, 6'(w), random_word(), -1, "preload");
    run_until_idle();

    // case 1: read in the cycle after a write to the same word
    write_then_read(FILTER, FILTER, 6'd5, "case 1 filter, filter");
    write_then_read(RECONSTRUCTION, FILTER, 6'd17, "case 1 reconstruction, filter");
    write_then_read(ALPHA, PACKER, 6'd50, "case 1 alpha, packer");
    write_then_read(RECONSTRUCTION, PACKER, 6'd30, "case 1 reconstruction, packer");
    write_then_read(ALPHA, FILTER, 6'd60, "case 1 alpha, filter");
    write_then_read(FILTER, ALPHA, 6'd40, "case 1 filter, alpha");

    // two writes to one word, then a read
    start = cycle + 2;
    data[0] = random_word();
    data[1] = random_word();
    push(FILTER, start, 1'b1, 6'd9, data[0], start, "case 1 first write");
    push(RECONSTRUCTION, start + 1, 1'b1, 6'd9, data[1], start + 1, "case 1 second write");
    push_read(PACKER, start + 2, 6'd9, start + 2, data[1], "case 1 read after two writes");
    run_until_idle();

    // case 2: all four in one cycle, losers holding
    start = cycle + 2;
    data[0] = random_word();
    data[1] = random_word();
    push(FILTER, start, 1'b1, 6'd20, data[0], start, "case 2a write");
    push(RECONSTRUCTION, start, 1'b1, 6'd20, data[1], start + 1, "case 2a write");
    push_read(ALPHA, start, 6'd20, start + 2, data[1], "case 2a read");
    push_read(PACKER, start, 6'd20, start + 3, data[1], "case 2a read");
    run_until_idle();

    start = cycle + 2;
    old_word[0] = model[36];
    data[1] = random_word();
    data[2] = random_word();
    push_read(FILTER, start, 6'd36, start, old_word[0], "case 2b read");
    push(RECONSTRUCTION, start, 1'b1, 6'd0, data[1], start + 1, "case 2b write");
    push(ALPHA, start, 1'b1, 6'd56, data[2], start + 2, "case 2b write");
    push_read(PACKER, start, 6'd56, start + 3, data[2], "case 2b read");
    run_until_idle();

    // one read each, own words
    start = cycle + 2;
    for (int c = 0; c < CLIENTS; c++) old_word[c] = model[12 + c];
    data[3] = random_word();
    push_read(FILTER, start, 6'd12, start, old_word[0], "case 2c read");
    push(RECONSTRUCTION, start, 1'b1, 6'd13, data[3], start + 1, "case 2c write");
    push_read(ALPHA, start, 6'd14, start + 2, old_word[2], "case 2c read");
    push_read(PACKER, start, 6'd15, start + 3, old_word[3], "case 2c read");
    push_read(PACKER, start + 4, 6'd13, start + 4, data[3], "case 2c read back");
    run_until_idle();

    // case 3: reset in mid-write, two cycles of reset
    start = cycle + 3;
    old_word[0] = model[45];
    old_word[1] = model[46];
    old_word[2] = model[47];
    data[0] = random_word();
    reset_from = start + 1;
    reset_until = start + 3;
    push_read(PACKER, start - 1, 6'd47, start - 1, old_word[2], "case 3 read before reset");
    push(FILTER, start, 1'b1, 6'd44, data[0], start, "case 3 write before reset");
    push(RECONSTRUCTION, start + 1, 1'b1, 6'd45, random_word(), -1, "case 3 write in reset");
    push_read(PACKER, start + 1, 6'd44, -1, '0, "case 3 read in reset");
    push(ALPHA, start + 2, 1'b1, 6'd46, random_word(), -1, "case 3 write in reset");
    push(FILTER, start + 2, 1'b1, 6'd44, random_word(), -1, "case 3 write in reset");
    push_read(FILTER, start + 3, 6'd44, start + 3, data[0], "case 3 first read after reset");
    push_read(PACKER, start + 4, 6'd45, start + 4, old_word[0], "case 3 read after reset");
    push_read(ALPHA, start + 5, 6'd46, start + 5, old_word[1], "case 3 read after reset");
    run_until_idle();

    // one cycle of reset, the first access after it a write
    start = cycle + 2;
    data[0] = random_word();
    data[1] = random_word();
    reset_from = start + 1;
    reset_until = start + 2;
    push(ALPHA, start, 1'b1, 6'd48, data[0], start, "case 3 write before reset");
    push(FILTER, start + 1, 1'b1, 6'd48, random_word(), -1, "case 3 write in reset");
    push(RECONSTRUCTION, start + 2, 1'b1, 6'd24, data[1], start + 2, "case 3 first write after reset");
    push_read(PACKER, start + 3, 6'd24, start + 3, data[1], "case 3 read after reset");
    push_read(FILTER, start + 4, 6'd48, start + 4, data[0], "case 3 read after reset");
    run_until_idle();

    $display("directed cases: %0d reads checked, %0d errors", reads_checked, errors);

    // case 4: random requests, held until granted, with a few resets
    for (int i = 0; i < 4; i++) hot_words[i] = 6'($urandom_range(63));
    random_run = 1'b1;
    for (int i = 0; i < random_cycles; i++) begin
      if (i % 500 == 0) request_percent = 10 + 15 * $urandom_range(3);
      if (cycle >= reset_until && $urandom_range(599) == 0) begin
        reset_from = cycle + 1;
        reset_until = cycle + 2 + $urandom_range(2);
        reset_pulses++;
      end
      run_cycle();
    end
    random_run = 1'b0;
    run_until_idle();

    $display("grants: filter %0d, reconstruction %0d, alpha %0d, packer %0d", grants[FILTER],
             grants[RECONSTRUCTION], grants[ALPHA], grants[PACKER]);
    $display("reads checked %0d (%0d in the cycle after a write to the word), writes %0d", reads_checked,
             read_after_write, writes_performed);
    $display("reset: %0d random pulses, %0d requests dropped, %0d accesses performed in reset", reset_pulses,
             dropped_in_reset, performed_in_reset);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL (%0d errors)", errors);
      $fatal(1);
    end
  end

endmodule
