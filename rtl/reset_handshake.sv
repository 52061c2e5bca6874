// Reset synchronisers and the FIFO clear handshake between the core and fabric domains.
// Either reset starts one four-phase exchange. The fabric raises fabric_clear, the core
// acknowledges once it is frozen and out of its own reset, and each side clears its FIFO
// pointers only while the other side is frozen. The fabric releases once neither side is in
// reset and the acknowledge is up, and reopens its ports when the core has dropped it, while
// a fabric-side synchroniser of rst_core_n closes them before the core's request can cross.
module reset_handshake (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic rst_core_n,
  input  logic rst_fabric_n,

  output logic core_freeze,
  output logic core_clear,
  output logic rst,
  output logic reset_by_core,
  output logic reset_by_fabric,

  output logic fabric_reset,
  output logic fabric_open,
  output logic fabric_clear,
  output logic core_reset_event
);

  typedef enum logic [1:0] {
    FABRIC_RUN     = 2'b00,
    FABRIC_REQUEST = 2'b01,
    FABRIC_CLEARED = 2'b11,
    FABRIC_RELEASE = 2'b10
  } fabric_state_t;

  // core domain
  logic core_reset_n_sync;
  logic core_local;
  logic core_request_q;
  logic core_ack_q;
  logic rst_q;
  logic reset_by_core_q;
  logic reset_by_fabric_q;
  logic fabric_clear_sync;
  logic fabric_cause_sync;

  // fabric domain
  fabric_state_t fabric_state_q;
  fabric_state_t fabric_state_next;
  logic fabric_reset_n_sync;
  logic fabric_local;
  logic fabric_seen_q;
  logic fabric_cause_q;
  logic core_request_sync;
  logic core_ack_sync;
  logic core_pin_n_sync;
  logic core_pin_reset;
  logic core_pin_seen_q;
  logic core_pending;
  logic fabric_restart;
  logic fabric_start;

  // core side
  sync_2ff u_sync_core_reset (
    .clk (core_clk),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  sync_2ff u_sync_fabric_clear (
    .clk (core_clk),
    .d   (fabric_state_q[0]),
    .q   (fabric_clear_sync)
  );

  sync_2ff u_sync_fabric_cause (
    .clk (core_clk),
    .d   (fabric_cause_q),
    .q   (fabric_cause_sync)
  );

  assign core_local  = ~core_reset_n_sync;
  assign core_freeze = core_local | core_request_q | fabric_clear_sync | core_ack_q;
  // Pointers are held clear for as long as the fabric side is frozen, so a flop that powers up wrong cannot
  // skip the clear.
  assign core_clear  = fabric_clear_sync;

  // The request is held until the fabric answers, so a one-cycle core reset still clears the fabric side.
  // The acknowledge stays low during a core reset. This gives it a known value from power-up, which the
  // fabric side needs to leave its own unknown state.
  always_ff @(posedge core_clk) begin
    core_request_q <= core_local | (core_request_q & ~fabric_clear_sync);
    core_ack_q     <= fabric_clear_sync & ~core_local;
    rst_q          <= core_freeze;
  end

  // reset status flags
  always_ff @(posedge core_clk) begin
    if (core_freeze & ~rst_q) begin
      reset_by_core_q   <= core_local;
      reset_by_fabric_q <= fabric_cause_sync;
    end else if (core_freeze) begin
      reset_by_core_q   <= reset_by_core_q | core_local;
      reset_by_fabric_q <= reset_by_fabric_q | fabric_cause_sync;
    end
  end

  assign rst             = rst_q;
  assign reset_by_core   = reset_by_core_q;
  assign reset_by_fabric = reset_by_fabric_q;

  // fabric side
  sync_2ff u_sync_fabric_reset (
    .clk (fabric_clk),
    .d   (rst_fabric_n),
    .q   (fabric_reset_n_sync)
  );

  sync_2ff u_sync_core_request (
    .clk (fabric_clk),
    .d   (core_request_q),
    .q   (core_request_sync)
  );

  sync_2ff u_sync_core_ack (
    .clk (fabric_clk),
    .d   (core_ack_q),
    .q   (core_ack_sync)
  );

  sync_2ff u_sync_core_pin (
    .clk (fabric_clk),
    .d   (rst_core_n),
    .q   (core_pin_n_sync)
  );

  assign fabric_local   = ~fabric_reset_n_sync;
  assign fabric_restart = fabric_local | fabric_seen_q;

  // The core's request crosses three core and two fabric flops, so a short core reset has ended before it
  // arrives. The pin's own synchroniser closes the ports two fabric cycles after the pin falls instead and
  // starts the exchange from RUN, and CLEARED waits for it as it does for the request. A pin seen in
  // RELEASE, too late for the exchange in progress, waits in core_pin_seen_q to start the next one.
  assign core_pin_reset = ~core_pin_n_sync;
  assign core_pending   = core_request_sync | core_pin_reset | core_pin_seen_q;

  always_ff @(posedge fabric_clk) begin
    core_pin_seen_q <= (fabric_state_q == FABRIC_RELEASE) & (core_pin_seen_q | core_pin_reset);
  end

  always_comb begin
    fabric_state_next = fabric_state_q;
    case (fabric_state_q)
      FABRIC_RUN: begin
        if (fabric_restart | core_pending)
          fabric_state_next = FABRIC_REQUEST;
      end
      FABRIC_REQUEST: begin
        if (core_ack_sync)
          fabric_state_next = FABRIC_CLEARED;
      end
      FABRIC_CLEARED: begin
        if (~fabric_local & ~core_request_sync & ~core_pin_reset & core_ack_sync)
          fabric_state_next = FABRIC_RELEASE;
      end
      FABRIC_RELEASE: begin
        if (~core_ack_sync)
          fabric_state_next = FABRIC_RUN;
      end
      default: begin
        fabric_state_next = FABRIC_REQUEST;
      end
    endcase
  end

  // A fabric reset with the acknowledge down starts a new exchange at once from any state, which also
  // gives the state a known value from power-up. With the acknowledge up the exchange in progress runs on.
  // A reset in the release phase then waits in fabric_seen_q until it is complete, because raising the
  // request again while the core may be leaving its freeze could clear pointers under it.
  assign fabric_start = fabric_local & ~core_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_start) begin
      fabric_state_q <= FABRIC_REQUEST;
      fabric_cause_q <= 1'b1;
    end else begin
      fabric_state_q <= fabric_state_next;
      case (fabric_state_q)
        FABRIC_RUN:     fabric_cause_q <= fabric_restart;
        FABRIC_RELEASE: fabric_cause_q <= fabric_cause_q;
        default:        fabric_cause_q <= fabric_cause_q | fabric_local;
      endcase
    end
    fabric_seen_q <= (fabric_state_q == FABRIC_RELEASE) & (fabric_seen_q | fabric_local);
  end

  assign fabric_reset     = fabric_local;
  assign fabric_open      = (fabric_state_q == FABRIC_RUN) & ~fabric_restart & ~core_pending;
  assign fabric_clear     = ((fabric_state_q == FABRIC_REQUEST) & core_ack_sync) | (fabric_state_q == FABRIC_CLEARED);
  assign core_reset_event = (fabric_state_q == FABRIC_RUN) & ~fabric_restart & core_pending;

endmodule
