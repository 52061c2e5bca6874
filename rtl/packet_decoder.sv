// Compressed stream packet decoder and data answer routing
//
// Header beats are decoded by type. A configuration packet opens a frame, or is
// parked in one register while the previous frame is still open, and the parked
// frame opens in the cycle after frame done has closed that one. A data answer
// of the open frame is routed by tag (0 to the first partition fetch, 1 and 2 to
// the token decoder), and one of another frame or outside a frame is dropped, so
// a late answer to a lost frame never reaches the next. A status query is held
// in query_valid until the packer takes it.
module packet_decoder
  import harissa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        cmp_valid,
  output logic        cmp_ready,
  input  logic [63:0] cmp_data,
  input  logic [7:0]  cmp_keep,
  input  logic        cmp_last,

  input  logic        frame_done,
  output logic        frame_start,
  output logic        frame_open,
  output logic [7:0]  frame_number,
  output logic [31:0] frame_length,
  output logic        alpha_on,
  output logic [1:0]  alpha_method,

  output logic        query_valid,
  input  logic        query_ready,
  output logic [7:0]  unknown_packets,

  output logic        part_data_valid,
  output logic [63:0] part_data,
  output logic [7:0]  part_data_keep,
  output logic        part_data_last,

  output logic        tok_data_valid,
  input  logic        tok_data_ready,
  output logic [63:0] tok_data,
  output logic [7:0]  tok_data_keep,
  output logic        tok_data_last,
  output logic        tok_data_buffer,

  output logic        busy
);

  localparam logic [1:0] ROUTE_PART  = 2'd0;
  localparam logic [1:0] ROUTE_TOKEN = 2'd1;
  localparam logic [1:0] ROUTE_DROP  = 2'd2;

  logic       in_payload;
  logic [1:0] route;

  logic [7:0] packet_type;
  logic [7:0] data_tag;
  logic       data_current;
  logic       header_ready;
  logic       header_take;
  logic       payload_take;

  logic        config_take;
  logic        unknown_take;
  logic        frame_opening;
  logic        parked_valid;
  logic [7:0]  parked_number;
  logic [31:0] parked_length;
  logic        parked_alpha_on;
  logic [1:0]  parked_alpha_method;

  assign packet_type = cmp_data[7:0];
  assign data_tag    = cmp_data[15:8];

  assign data_current = packet_type == PKT_DATA && frame_open && cmp_data[31:24] == frame_number;

  // header acceptance
  // A configuration waits in the parked register, not at the head of the FIFO,
  // so the open frame's answers pass it. Only a second one waiting behind it is
  // held, and the host must not send that one.
  always_comb begin
    case (packet_type)
      PKT_CONFIG: header_ready = !parked_valid;
      PKT_QUERY:  header_ready = !query_valid;
      default:    header_ready = 1'b1;
    endcase
  end

  assign cmp_ready    = in_payload ? (route != ROUTE_TOKEN || tok_data_ready) : header_ready;
  assign header_take  = cmp_valid && cmp_ready && !in_payload;
  assign payload_take = cmp_valid && cmp_ready && in_payload;

  // payload routing
  assign part_data_valid = cmp_valid && in_payload && route == ROUTE_PART;
  assign part_data       = cmp_data;
  assign part_data_keep  = cmp_keep;
  assign part_data_last  = cmp_last;

  assign tok_data_valid = cmp_valid && in_payload && route == ROUTE_TOKEN;
  assign tok_data       = cmp_data;
  assign tok_data_keep  = cmp_keep;
  assign tok_data_last  = cmp_last;

  // packet position
  always_ff @(posedge clk) begin
    if (rst) begin
      in_payload <= 1'b0;
      route      <= ROUTE_DROP;
    end else if (header_take && !cmp_last) begin
      in_payload <= 1'b1;
      if (data_current && data_tag == TAG_MODE)
        route <= ROUTE_PART;
      else if (data_current && (data_tag == TAG_TOKEN_A || data_tag == TAG_TOKEN_B))
        route <= ROUTE_TOKEN;
      else
        route <= ROUTE_DROP;
    end else if (payload_take && cmp_last) begin
      in_payload <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && packet_type == PKT_DATA)
      tok_data_buffer <= data_tag == TAG_TOKEN_B;
  end

  // parked configuration
  assign config_take   = header_take && packet_type == PKT_CONFIG;
  assign frame_opening = !frame_open && (config_take || parked_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      parked_valid <= 1'b0;
    end else if (config_take && frame_open) begin
      parked_valid <= 1'b1;
    end else if (!frame_open) begin
      parked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_take) begin
      parked_number       <= cmp_data[31:24];
      parked_length       <= cmp_data[63:32];
      parked_alpha_on     <= cmp_data[10];
      parked_alpha_method <= cmp_data[9:8];
    end
  end

  // frame configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start  <= 1'b0;
      frame_open   <= 1'b0;
      frame_number <= 8'd0;
      frame_length <= 32'd0;
      alpha_on     <= 1'b0;
      alpha_method <= 2'd0;
    end else begin
      frame_start <= frame_opening;
      if (frame_opening && parked_valid) begin
        frame_open   <= 1'b1;
        frame_number <= parked_number;
        frame_length <= parked_length;
        alpha_on     <= parked_alpha_on;
        alpha_method <= parked_alpha_method;
      end else if (frame_opening) begin
        frame_open   <= 1'b1;
        frame_number <= cmp_data[31:24];
        frame_length <= cmp_data[63:32];
        alpha_on     <= cmp_data[10];
        alpha_method <= cmp_data[9:8];
      end else if (frame_done) begin
        frame_open <= 1'b0;
      end
    end
  end

  // status query and unknown packets
  // An unknown packet in the cycle in which a parked frame opens counts for that frame.
  assign unknown_take = header_take && packet_type != PKT_DATA && packet_type != PKT_QUERY
                     && packet_type != PKT_CONFIG;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_valid     <= 1'b0;
      unknown_packets <= 8'd0;
    end else begin
      if (header_take && packet_type == PKT_QUERY)
        query_valid <= 1'b1;
      else if (query_ready)
        query_valid <= 1'b0;

      if (frame_opening)
        unknown_packets <= {7'd0, unknown_take};
      else if (unknown_take && unknown_packets != 8'hff)
        unknown_packets <= unknown_packets + 8'd1;
    end
  end

  assign busy = in_payload || frame_start || query_valid || (parked_valid && !frame_open);

endmodule
