// Unit testbench of stream_if: random traffic on both clocks, resets of each domain, owed alpha planes
`timescale 1ps/1ps

module tb_stream_if;

  // clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int   fabric_half_period = 1000;

  always #625 clk_core = ~clk_core;

  initial begin
    #137;
    forever #(fabric_half_period) clk_fabric = ~clk_fabric;
  end

  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;

  logic [63:0]  s_axis_cmp_tdata;
  logic [7:0]   s_axis_cmp_tkeep;
  logic         s_axis_cmp_tlast;
  logic         s_axis_cmp_tvalid;
  logic         s_axis_cmp_tready;
  logic [31:0]  s_axis_alpha_tdata;
  logic         s_axis_alpha_tlast;
  logic         s_axis_alpha_tvalid;
  logic         s_axis_alpha_tready;
  logic [127:0] m_axis_pix_tdata;
  logic [15:0]  m_axis_pix_tkeep;
  logic [3:0]   m_axis_pix_tuser;
  logic         m_axis_pix_tlast;
  logic         m_axis_pix_tvalid;
  logic         m_axis_pix_tready;

  logic         rst;
  logic         reset_by_core;
  logic         reset_by_fabric;
  logic         cmp_valid;
  logic         cmp_ready;
  logic [63:0]  cmp_data;
  logic [7:0]   cmp_keep;
  logic         cmp_last;
  logic         alpha_valid;
  logic         alpha_ready;
  logic [31:0]  alpha_data;
  logic         alpha_last;
  logic         pix_valid;
  logic         pix_ready;
  logic [127:0] pix_data;
  logic [15:0]  pix_keep;
  logic [3:0]   pix_user;
  logic         pix_last;

  stream_if dut (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_en             (1'b0),
    .s_axis_cmp_tdata    (s_axis_cmp_tdata),
    .s_axis_cmp_tkeep    (s_axis_cmp_tkeep),
    .s_axis_cmp_tlast    (s_axis_cmp_tlast),
    .s_axis_cmp_tvalid   (s_axis_cmp_tvalid),
    .s_axis_cmp_tready   (s_axis_cmp_tready),
    .s_axis_alpha_tdata  (s_axis_alpha_tdata),
    .s_axis_alpha_tkeep  (4'hf),
    .s_axis_alpha_tlast  (s_axis_alpha_tlast),
    .s_axis_alpha_tvalid (s_axis_alpha_tvalid),
    .s_axis_alpha_tready (s_axis_alpha_tready),
    .m_axis_pix_tdata    (m_axis_pix_tdata),
    .m_axis_pix_tkeep    (m_axis_pix_tkeep),
    .m_axis_pix_tuser    (m_axis_pix_tuser),
    .m_axis_pix_tlast    (m_axis_pix_tlast),
    .m_axis_pix_tvalid   (m_axis_pix_tvalid),
    .m_axis_pix_tready   (m_axis_pix_tready),
    .rst                 (rst),
    .reset_by_core       (reset_by_core),
    .reset_by_fabric     (reset_by_fabric),
    .cmp_valid           (cmp_valid),
    .cmp_ready           (cmp_ready),
    .cmp_data            (cmp_data),
    .cmp_keep            (cmp_keep),
    .cmp_last            (cmp_last),
    .alpha_valid         (alpha_valid),
    .alpha_ready         (alpha_ready),
    .alpha_data          (alpha_data),
    .alpha_last          (alpha_last),
    .pix_valid           (pix_valid),
    .pix_ready           (pix_ready),
    .pix_data            (pix_data),
    .pix_keep            (pix_keep),
    .pix_user            (pix_user),
    .pix_last            (pix_last)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // rates, changed by the scenarios
  int source_rate = 70;
  int sink_rate = 70;
  bit sink_stall = 1'b0;
  int reset_count = 0;
  int clears_core = 0;
  int clears_fabric = 0;
  int fabric_episodes = 0;

  // Host. Compressed beats carry {packet number, index, length, flags, type}. Configurations with alpha
  // present announce one alpha plane each, which the host sends in order, also after a core reset. Beats
  // after the header look like such a configuration, so only header beats may count.
  int unsigned cmp_id = 1;
  int unsigned cmp_index = 0;
  int unsigned cmp_length = 3;
  logic [7:0]  cmp_type = 8'h02;
  logic        cmp_alpha = 1'b0;
  logic        cmp_flag = 1'b0;

  assign s_axis_cmp_tdata = {24'(cmp_id), 16'(cmp_index), 8'(cmp_length),
                             (cmp_index == 0) ? {5'd0, cmp_alpha | cmp_flag, 2'd0, cmp_type} : 16'h0401};
  assign s_axis_cmp_tkeep = 8'hff;
  assign s_axis_cmp_tlast = (cmp_index == cmp_length - 1);

  // alpha beats carry {length, index, plane number}; the plane number is its configuration's packet number
  int unsigned plane_queue[$];
  int unsigned alpha_plane = 0;
  int unsigned alpha_index = 0;
  int unsigned alpha_length = 5;
  bit          alpha_pause = 1'b0;
  bit          force_config = 1'b0;
  bit          config_hold = 1'b0;
  int          host_owed = 0;
  int          configs_taken = 0;

  assign s_axis_alpha_tdata = {8'(alpha_length), 8'(alpha_index), 16'(alpha_plane)};
  assign s_axis_alpha_tlast = (alpha_index == alpha_length - 1);

  // planes the core must see, in order, and planes lost to a reset
  int unsigned live_planes[$];
  bit          gone_planes[int unsigned];
  bit          forgiven_planes[int unsigned];
  int          planes_delivered = 0;
  int          planes_unsent_dropped = 0;
  int          planes_gone = 0;

  task automatic choose_packet();
    int unsigned draw;
    draw = $urandom % 100;
    cmp_flag = 1'b0;
    if (force_config || (!config_hold && draw < 20 && host_owed < 3)) begin
      cmp_type   = 8'h01;
      cmp_alpha  = 1'b1;
      cmp_length = 1;
    end else if (draw < 26) begin
      cmp_type   = 8'h01;
      cmp_alpha  = 1'b0;
      cmp_length = 1;
    end else begin
      cmp_type   = 8'h02 + 8'($urandom % 3);
      cmp_alpha  = 1'b0;
      cmp_flag   = $urandom % 2;
      cmp_length = 1 + ($urandom % 6);
    end
  endtask

  always @(posedge clk_fabric) begin
    automatic int unsigned index = cmp_index;
    automatic int unsigned id = cmp_id;

    // compressed packets
    if (s_axis_cmp_tvalid && s_axis_cmp_tready) begin
      if (cmp_index == 0 && cmp_alpha) begin
        plane_queue.push_back(cmp_id);
        live_planes.push_back(cmp_id);
        host_owed++;
        configs_taken++;
      end
      if (s_axis_cmp_tlast) begin
        id = id + 1;
        index = 0;
        choose_packet();
      end else begin
        index = index + 1;
      end
      s_axis_cmp_tvalid <= 1'b0;
    end
    if (!rst_fabric_n) begin
      s_axis_cmp_tvalid <= 1'b0;
      if (index != 0) begin
        id = id + 1;
        index = 0;
        choose_packet();
      end
    end else if (!s_axis_cmp_tvalid || s_axis_cmp_tready) begin
      s_axis_cmp_tvalid <= ($urandom % 100) < source_rate;
    end
    cmp_id <= id;
    cmp_index <= index;

    // alpha planes
    if (s_axis_alpha_tvalid && s_axis_alpha_tready) begin
      if (s_axis_alpha_tlast) begin
        void'(plane_queue.pop_front());
        host_owed--;
        alpha_index = 0;
        alpha_length = 1 + ($urandom % 12);
      end else begin
        alpha_index = alpha_index + 1;
      end
    end
    if (plane_queue.size() > 0)
      alpha_plane = plane_queue[0];

    // A core reset loses every frame whose plane is still owed. A fabric reset makes the host forget them.
    if (dut.u_reset_handshake.core_reset_event) begin
      foreach (live_planes[k]) begin
        gone_planes[live_planes[k]] = 1'b1;
        planes_gone++;
        foreach (plane_queue[q]) begin
          if (plane_queue[q] == live_planes[k] && (q != 0 || alpha_index == 0))
            planes_unsent_dropped++;
        end
      end
      live_planes.delete();
    end
    if (!rst_fabric_n) begin
      foreach (live_planes[k])
        forgiven_planes[live_planes[k]] = 1'b1;
      live_planes.delete();
      plane_queue.delete();
      host_owed = 0;
      alpha_index = 0;
    end

    if (!rst_fabric_n || (s_axis_alpha_tvalid && s_axis_alpha_tready && s_axis_alpha_tlast && plane_queue.size() == 0))
      s_axis_alpha_tvalid <= 1'b0;
    else if (!s_axis_alpha_tvalid || s_axis_alpha_tready)
      s_axis_alpha_tvalid <= !alpha_pause && plane_queue.size() > 0 && (($urandom % 100) < source_rate);
  end

  // core source of pixel packets
  int unsigned pix_id = 1;
  int unsigned pix_index = 0;
  int unsigned pix_length = 4;

  // tkeep as the packer makes it, a run of ones from the first byte of each half beat
  function automatic logic [15:0] beat_keep(input int unsigned id, input int unsigned index);
    int unsigned low;
    int unsigned high;
    low = (id + 3 * index) % 9;
    high = (5 * id + index) % 9;
    return {8'((1 << high) - 1), 8'((1 << low) - 1)};
  endfunction

  function automatic logic [3:0] beat_user(input int unsigned id, input int unsigned index);
    if (index != 0)
      return 4'b0000;
    return (id % 3 == 0) ? 4'b0011 : 4'b0001;
  endfunction

  assign pix_data = {64'h0, 16'(pix_length), 16'(pix_index), pix_id};
  assign pix_keep = beat_keep(pix_id, pix_index);
  assign pix_user = beat_user(pix_id, pix_index);
  assign pix_last = (pix_index == pix_length - 1);

  always @(posedge clk_core) begin
    if (rst) begin
      pix_valid <= 1'b0;
      if (pix_index != 0) begin
        pix_id    <= pix_id + 1;
        pix_index <= 0;
      end
    end else begin
      if (pix_valid && pix_ready) begin
        if (pix_last) begin
          pix_id     <= pix_id + 1;
          pix_index  <= 0;
          pix_length <= 1 + ($urandom % 17);
        end else begin
          pix_index <= pix_index + 1;
        end
        pix_valid <= ($urandom % 100) < source_rate;
      end else if (!pix_valid) begin
        pix_valid <= ($urandom % 100) < source_rate;
      end
    end
  end

  // Packet checker: whole packets in order; a missing packet or a cut packet needs a reset in between.
  class packet_checker;
    string       name;
    int unsigned last_id;
    int unsigned current_id;
    int unsigned next_index;
    int          last_reset_count;
    int          start_reset_count;
    int          packets;
    int          beats;

    function new(string checker_name);
      name = checker_name;
      last_id = 0;
      next_index = 0;
      last_reset_count = 0;
      packets = 0;
      beats = 0;
    endfunction

    function void restart();
      next_index = 0;
    endfunction

    function string beat(int unsigned id, int unsigned index, int unsigned length, bit last, int resets);
      string message;
      message = "";
      beats++;
      if (next_index == 0) begin
        if (index != 0)
          message = $sformatf("%s: packet %0d starts at beat %0d", name, id, index);
        else if (id <= last_id)
          message = $sformatf("%s: packet %0d after packet %0d", name, id, last_id);
        else if (id != last_id + 1 && resets == last_reset_count)
          message = $sformatf("%s: packets %0d to %0d lost without a reset", name, last_id + 1, id - 1);
        current_id = id;
        start_reset_count = resets;
      end else if (id != current_id || index != next_index) begin
        message = $sformatf("%s: beat %0d of packet %0d where beat %0d of packet %0d was due", name, index, id, next_index, current_id);
      end
      if (last != (index == length - 1))
        message = $sformatf("%s: tlast %0d on beat %0d of %0d", name, last, index, length);
      current_id = id;
      if (last) begin
        packets++;
        last_id = id;
        last_reset_count = start_reset_count;
        next_index = 0;
      end else begin
        next_index = index + 1;
      end
      return message;
    endfunction

    function string abort(int resets);
      string message;
      message = "";
      if (next_index == 0)
        message = $sformatf("%s: abort beat outside a packet", name);
      else if (resets == start_reset_count)
        message = $sformatf("%s: abort beat without a reset", name);
      last_id = current_id;
      last_reset_count = start_reset_count;
      next_index = 0;
      return message;
    endfunction
  endclass

  packet_checker cmp_check = new("cmp");
  packet_checker pix_check = new("pix");
  int aborts_seen = 0;
  int unsigned alpha_next_index = 0;

  // core sinks; a lost packet needs a core reset episode in between
  int   core_episodes = 0;
  logic rst_seen = 1'b0;

  always @(posedge clk_core) begin
    rst_seen <= rst;
    if (rst && !rst_seen)
      core_episodes++;
  end

  always @(posedge clk_core) begin
    string message;
    cmp_ready <= ($urandom % 100) < sink_rate;
    alpha_ready <= ($urandom % 100) < sink_rate;
    if (rst) begin
      cmp_check.restart();
      alpha_next_index = 0;
    end else begin
      if (cmp_valid && cmp_ready) begin
        message = cmp_check.beat(cmp_data[63:40], cmp_data[39:24], cmp_data[23:16], cmp_last, core_episodes);
        if (message != "")
          fail(message);
      end
      if (alpha_valid && alpha_ready)
        alpha_beat(alpha_data[15:0], alpha_data[23:16], alpha_data[31:24], alpha_last);
    end
  end

  // Alpha planes reach the core whole and in order, except those lost to a reset, which never reach it.
  task automatic alpha_beat(input int unsigned plane, input int unsigned index, input int unsigned length,
                            input bit last);
    if (forgiven_planes.exists(plane))
      return;
    if (gone_planes.exists(plane)) begin
      fail($sformatf("alpha: beat %0d of plane %0d, which was owed at a core reset", index, plane));
    end else if (live_planes.size() == 0 || live_planes[0] != plane) begin
      fail($sformatf("alpha: beat %0d of plane %0d where plane %0d was due", index, plane,
                     live_planes.size() == 0 ? 0 : live_planes[0]));
    end else if (index != alpha_next_index) begin
      fail($sformatf("alpha: beat %0d of plane %0d where beat %0d was due", index, plane, alpha_next_index));
    end else if (last != (index == length - 1)) begin
      fail($sformatf("alpha: tlast %0d on beat %0d of %0d", last, index, length));
    end
    alpha_next_index = last ? 0 : index + 1;
    if (last && live_planes.size() > 0 && live_planes[0] == plane) begin
      void'(live_planes.pop_front());
      planes_delivered++;
    end
  endtask

  // host sink of the pixel stream; a beat counts in the reset episode in which it was loaded
  int load_episode = 0;

  always @(posedge clk_fabric) begin
    if (dut.u_pix_egress.fifo_pop)
      load_episode <= fabric_episodes;
  end

  always @(posedge clk_fabric) begin
    string message;
    m_axis_pix_tready <= !sink_stall && rst_fabric_n && (($urandom % 100) < sink_rate);
    if (m_axis_pix_tvalid && m_axis_pix_tready) begin
      if (m_axis_pix_tuser[3]) begin
        aborts_seen++;
        if (!m_axis_pix_tlast || m_axis_pix_tkeep != 16'h0)
          fail("abort beat without tlast or with tkeep set");
        message = pix_check.abort(fabric_episodes);
      end else begin
        message = pix_check.beat(m_axis_pix_tdata[31:0], m_axis_pix_tdata[47:32], m_axis_pix_tdata[63:48],
                                 m_axis_pix_tlast, load_episode);
        if (m_axis_pix_tkeep != beat_keep(m_axis_pix_tdata[31:0], m_axis_pix_tdata[47:32]) ||
            m_axis_pix_tuser != beat_user(m_axis_pix_tdata[31:0], m_axis_pix_tdata[47:32]))
          message = $sformatf("pix: tkeep %h tuser %b on beat %0d of packet %0d", m_axis_pix_tkeep,
                              m_axis_pix_tuser, m_axis_pix_tdata[47:32], m_axis_pix_tdata[31:0]);
      end
      if (message != "")
        fail(message);
    end
    if (!rst_fabric_n)
      pix_check.restart();
  end

  // port and occupancy assertions

  function automatic int occupancy(input logic [3:0] write_bin, input logic [3:0] read_bin);
    return int'(4'(write_bin - read_bin));
  endfunction

  always @(posedge clk_fabric) begin
    if (dut.fabric_clear)
      clears_fabric++;
    if (dut.u_reset_handshake.fabric_state_q == 2'b00 && dut.u_reset_handshake.fabric_state_next != 2'b00)
      fabric_episodes++;
    if (s_axis_cmp_tready && !dut.fabric_open)
      fail("compressed tready while the fabric side is closed");
    if (s_axis_alpha_tready && !dut.fabric_open)
      fail("alpha tready while the fabric side is closed");
    if (rst_fabric_n && dut.u_reset_handshake.fabric_state_q == 2'b10 && !dut.u_reset_handshake.core_ack_sync) begin
      if (dut.u_cmp_fifo.write_bin_q != 0 || dut.u_cmp_fifo.read_bin_q != 0 ||
          dut.u_alpha_fifo.write_bin_q != 0 || dut.u_alpha_fifo.read_bin_q != 0 ||
          dut.u_pix_fifo.read_bin_q != 0)
        fail($sformatf("a FIFO is not empty when the fabric side reopens: %0d %0d %0d %0d %0d %0d",
                       dut.u_cmp_fifo.write_bin_q, dut.u_cmp_fifo.read_bin_q, dut.u_alpha_fifo.write_bin_q,
                       dut.u_alpha_fifo.read_bin_q, dut.u_pix_fifo.write_bin_q, dut.u_pix_fifo.read_bin_q));
    end
  end

  int rst_cycles = 0;

  always @(posedge clk_core) begin
    rst_cycles <= rst ? rst_cycles + 1 : 0;
    if (rst_cycles == 300)
      fail($sformatf("core reset held for 300 cycles, fabric state %0d, request %0d, ack %0d, pins %0d %0d",
                     dut.u_reset_handshake.fabric_state_q, dut.u_reset_handshake.core_request_q,
                     dut.u_reset_handshake.core_ack_q, rst_core_n, rst_fabric_n));
    if (dut.core_clear)
      clears_core++;
    if (rst && (cmp_valid || alpha_valid || pix_ready))
      fail("core-side transfer possible during rst");
    if (dut.u_reset_handshake.fabric_state_q == 2'b00 && !rst) begin
      if (occupancy(dut.u_cmp_fifo.write_bin_q, dut.u_cmp_fifo.read_bin_q) > 8)
        fail("compressed FIFO over 8 entries");
      if (occupancy(dut.u_alpha_fifo.write_bin_q, dut.u_alpha_fifo.read_bin_q) > 8)
        fail("alpha FIFO over 8 entries");
      if (occupancy(dut.u_pix_fifo.write_bin_q, dut.u_pix_fifo.read_bin_q) > 8)
        fail("pixel FIFO over 8 entries");
    end
  end

  // The held beat must not change or drop while it waits, except in a fabric reset.
  logic [148:0] held_beat;
  logic         held_valid = 1'b0;

  always @(posedge clk_fabric) begin
    if (held_valid && rst_fabric_n && dut.u_reset_handshake.fabric_reset_n_sync) begin
      if (!m_axis_pix_tvalid)
        fail("pixel tvalid fell before the beat was taken");
      else if ({m_axis_pix_tlast, m_axis_pix_tuser, m_axis_pix_tkeep, m_axis_pix_tdata} != held_beat)
        fail("pixel beat changed before it was taken");
    end
    held_valid <= m_axis_pix_tvalid && !m_axis_pix_tready;
    held_beat  <= {m_axis_pix_tlast, m_axis_pix_tuser, m_axis_pix_tkeep, m_axis_pix_tdata};
  end

  // reset helpers
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #100;
    reset_count++;
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #100;
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge clk_fabric);
    #100;
    reset_count++;
    rst_fabric_n = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    #100;
    rst_fabric_n = 1'b1;
  endtask

  task automatic run(input int core_cycles);
    repeat (core_cycles) @(posedge clk_core);
  endtask

  task automatic expect_clear(input int core_before, input int fabric_before, input string what);
    run(200);
    if (clears_core == core_before || clears_fabric == fabric_before)
      fail($sformatf("%s did not clear both FIFO sides", what));
    if (rst)
      fail($sformatf("%s: core still in reset", what));
  endtask

  task automatic checked_core_reset(input int cycles, input string what);
    int core_before;
    int fabric_before;
    core_before = clears_core;
    fabric_before = clears_fabric;
    core_reset(cycles);
    expect_clear(core_before, fabric_before, what);
    if (!reset_by_core || reset_by_fabric)
      fail($sformatf("%s: reset flags %0d %0d", what, reset_by_core, reset_by_fabric));
  endtask

  task automatic checked_fabric_reset(input int cycles, input string what);
    int core_before;
    int fabric_before;
    core_before = clears_core;
    fabric_before = clears_fabric;
    fabric_reset(cycles);
    expect_clear(core_before, fabric_before, what);
    if (reset_by_core || !reset_by_fabric)
      fail($sformatf("%s: reset flags %0d %0d", what, reset_by_core, reset_by_fabric));
  endtask

  // The first beat offered after a reset must wait for the reopened port.
  task automatic first_cycle_offer(input bit core_side);
    int wait_cycles;
    source_rate = 100;
    run(50);
    if (core_side)
      core_reset(3);
    else
      fabric_reset(2);
    wait_cycles = 0;
    while (!(s_axis_cmp_tvalid && s_axis_cmp_tready) && wait_cycles < 400) begin
      @(posedge clk_fabric);
      wait_cycles++;
    end
    if (wait_cycles >= 400)
      fail("no transfer after a reset");
    if (dut.u_reset_handshake.fabric_state_q != 2'b00)
      fail("transfer taken before the handshake ended");
    source_rate = 70;
    run(100);
  endtask

  // Stop the host sink on an open pixel packet, reset the core, and expect the held beat then an abort.
  task automatic abort_scenario();
    logic [148:0] beat;
    int           aborts_before;
    int           guard;
    aborts_before = aborts_seen;
    sink_stall = 1'b1;
    guard = 0;
    do begin
      @(posedge clk_fabric);
      guard++;
      sink_stall = !(m_axis_pix_tvalid && m_axis_pix_tlast && (guard % 8 == 0));
    end while (!(m_axis_pix_tvalid && !m_axis_pix_tlast && !m_axis_pix_tready) && guard < 2000);
    sink_stall = 1'b1;
    beat = {m_axis_pix_tlast, m_axis_pix_tuser, m_axis_pix_tkeep, m_axis_pix_tdata};
    if (guard >= 2000)
      fail("no open pixel packet to abort");
    $display("abort scenario at %0t: beat %0d of packet %0d held", $time, m_axis_pix_tdata[47:32], m_axis_pix_tdata[31:0]);
    core_reset(4);
    repeat (40) @(posedge clk_fabric);
    if (!m_axis_pix_tvalid || {m_axis_pix_tlast, m_axis_pix_tuser, m_axis_pix_tkeep, m_axis_pix_tdata} != beat)
      fail("held pixel beat lost during a core reset");
    sink_stall = 1'b0;
    run(200);
    if (aborts_seen != aborts_before + 1)
      fail($sformatf("%0d abort beats after a core reset in an open packet", aborts_seen - aborts_before));
  endtask

  // Request a fabric reset in the release phase of a core reset, and the reverse.
  task automatic overlapping_resets();
    int guard;
    core_reset(2);
    guard = 0;
    while (dut.u_reset_handshake.fabric_state_q != 2'b10 && guard < 1000) begin
      @(posedge clk_fabric);
      guard++;
    end
    #50;
    reset_count++;
    rst_fabric_n = 1'b0;
    @(posedge clk_fabric);
    #100;
    rst_fabric_n = 1'b1;
    run(300);
    if (rst || !reset_by_fabric)
      fail("fabric reset in the release phase was lost");

    fabric_reset(3);
    guard = 0;
    while (!dut.u_reset_handshake.core_ack_q && guard < 1000) begin
      @(posedge clk_core);
      guard++;
    end
    core_reset(1);
    run(300);
    if (rst)
      fail("core stuck in reset after overlapping resets");
  endtask

  // Configurations with alpha taken while the host holds its alpha back, with a core reset after each
  // but the last. Every plane owed at a reset must be dropped, also when the next configuration comes
  // first, and the last plane must reach the core.
  task automatic take_config();
    int taken_before;
    int guard;
    taken_before = configs_taken;
    force_config = 1'b1;
    guard = 0;
    while (configs_taken == taken_before && guard < 4000) begin
      @(posedge clk_fabric);
      guard++;
    end
    force_config = 1'b0;
    if (guard >= 4000)
      fail("no configuration taken");
  endtask

  task automatic settle_planes(input string what);
    int guard;
    config_hold = 1'b1;
    guard = 0;
    while (plane_queue.size() > 0 && guard < 20000) begin
      @(posedge clk_core);
      guard++;
    end
    run(300);
    if (plane_queue.size() > 0 || live_planes.size() > 0)
      fail($sformatf("%s: %0d planes still to send, %0d not delivered", what, plane_queue.size(),
                     live_planes.size()));
    config_hold = 1'b0;
  endtask

  task automatic owed_plane_scenario(input int resets);
    int dropped_before;
    dropped_before = planes_unsent_dropped;
    alpha_pause = 1'b1;
    for (int k = 0; k < resets; k++) begin
      take_config();
      run(20);
      checked_core_reset(1 + k, "core reset with an alpha plane owed");
    end
    take_config();
    run(100);
    alpha_pause = 1'b0;
    settle_planes($sformatf("%0d resets with planes owed", resets));
    if (planes_unsent_dropped < dropped_before + resets)
      fail($sformatf("%0d unsent planes lost to %0d core resets", planes_unsent_dropped - dropped_before, resets));
  endtask

  initial begin
    int unsigned seed;
    int          period;
    s_axis_cmp_tvalid = 1'b0;
    s_axis_alpha_tvalid = 1'b0;
    pix_valid = 1'b0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if ($value$plusargs("fabric_half=%d", period))
      fabric_half_period = period;

    // power-up
    #20000;
    rst_fabric_n = 1'b1;
    #7000;
    rst_core_n = 1'b1;
    run(300);
    if (rst)
      fail("core still in reset after power-up");

    run(2000);
    checked_core_reset(6, "core reset in mid-traffic");
    run(1000);
    checked_fabric_reset(4, "fabric reset in mid-traffic");
    run(1000);
    checked_core_reset(1, "one-cycle core reset");
    run(1000);
    checked_fabric_reset(1, "one-cycle fabric reset");
    run(500);
    first_cycle_offer(1'b1);
    first_cycle_offer(1'b0);
    abort_scenario();
    overlapping_resets();
    settle_planes("after the directed resets");
    owed_plane_scenario(1);
    owed_plane_scenario(2);

    // random resets at random times and rates
    for (int round = 0; round < 12; round++) begin
      source_rate = 30 + ($urandom % 71);
      sink_rate = 20 + ($urandom % 81);
      run(200 + ($urandom % 800));
      case ($urandom % 4)
        0: core_reset(1 + ($urandom % 8));
        1: fabric_reset(1 + ($urandom % 5));
        2: core_reset(1);
        default: fabric_reset(1);
      endcase
    end
    source_rate = 80;
    sink_rate = 80;
    run(3000);
    settle_planes("at the end");

    $display("cmp packets %0d, alpha planes %0d (%0d lost to core resets, %0d of them unsent), pixel packets %0d, abort beats %0d, clears %0d/%0d, resets %0d",
             cmp_check.packets, planes_delivered, planes_gone, planes_unsent_dropped, pix_check.packets,
             aborts_seen, clears_core, clears_fabric, reset_count);
    if (cmp_check.packets < 500 || planes_delivered < 100 || pix_check.packets < 300)
      fail("too little traffic");
    if (errors == 0)
      $display("PASS tb_stream_if");
    else
      $display("FAIL tb_stream_if (%0d errors)", errors);
    $finish;
  end

endmodule
