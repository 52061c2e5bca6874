// Tile store memory with its fixed-priority arbiter (loop filter, reconstruction,
// alpha unfilter, output packer). The granted request is registered beside the
// macro, so its pins see only flops and a hold delay cell at a pin sits on a
// path with most of the period to spare. Each access reaches the memory in the
// cycle after its grant, in grant order, and read data is valid two cycles
// after the grant.
module tile_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         filter_req,
  output logic         filter_gnt,
  input  logic         filter_we,
  input  logic [3:0]   filter_write_select,
  input  logic [5:0]   filter_addr,
  input  logic [255:0] filter_wdata,

  input  logic         reconstruction_req,
  input  logic [3:0]   reconstruction_write_select,
  output logic         reconstruction_gnt,
  input  logic         reconstruction_we,
  input  logic [5:0]   reconstruction_addr,
  input  logic [255:0] reconstruction_wdata,

  input  logic         alpha_req,
  input  logic [3:0]   alpha_write_select,
  output logic         alpha_gnt,
  input  logic         alpha_we,
  input  logic [5:0]   alpha_addr,
  input  logic [255:0] alpha_wdata,

  input  logic         packer_req,
  output logic         packer_gnt,
  input  logic         packer_we,
  input  logic [5:0]   packer_addr,
  input  logic [255:0] packer_wdata,

  output logic [255:0] rdata
);

  // grants
  assign filter_gnt = filter_req;
  assign reconstruction_gnt = reconstruction_req && !filter_req;
  assign alpha_gnt = alpha_req && !filter_req && !reconstruction_req;
  assign packer_gnt = packer_req && !filter_req && !reconstruction_req && !alpha_req;

  // request of the granted client
  logic         ce;
  logic         we;
  logic [5:0]   addr;
  logic [255:0] wdata;

  always_comb begin
    ce = 1'b1;
    if (filter_req) begin
      we = filter_we;
      addr = filter_addr;
    end else if (reconstruction_req) begin
      we = reconstruction_we;
      addr = reconstruction_addr;
    end else if (alpha_req) begin
      we = alpha_we;
      addr = alpha_addr;
    end else begin
      ce = packer_req;
      we = packer_we;
      addr = packer_addr;
    end
  end

  // Each 64-bit row of the data is selected by the clients' own copies of
  // their write selects for that row, which equal their requests (the
  // clients assert it; every reconstruction and alpha request writes). A
  // filter read leaves the others' data on the pins, unwritten.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (filter_write_select[r])
        wdata[64*r +: 64] = filter_wdata[64*r +: 64];
      else if (reconstruction_write_select[r])
        wdata[64*r +: 64] = reconstruction_wdata[64*r +: 64];
      else if (alpha_write_select[r])
        wdata[64*r +: 64] = alpha_wdata[64*r +: 64];
      else
        wdata[64*r +: 64] = packer_wdata[64*r +: 64];
    end
  end

  // request register; reset gates the enables only
  logic         ce_q;
  logic         we_q;
  logic [5:0]   addr_q;
  logic [255:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= ce && we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  sram_64x256 u_memory (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

  assert property (@(posedge clk) $onehot0({filter_gnt, reconstruction_gnt, alpha_gnt, packer_gnt}));
  assert property (@(posedge clk) reconstruction_write_select == {4{reconstruction_req && reconstruction_we}});
  assert property (@(posedge clk) alpha_write_select == {4{alpha_req && alpha_we}});

endmodule
