// Register ring crossing

module hogfish_ring_cross (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        request_open,
  output logic        core_ready,
  output logic        response_valid,
  output logic [31:0] response_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        engine_ready,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata,
  output logic        cfg_pending
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    ISSUE,
    WAIT,
    ANSWER
  } cross_state_t;

  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        ready_ring;
  logic        busy_ring;
  logic        acknowledge_ring;

  cross_state_t state;
  cross_state_t state_next;
  logic         request_core;
  logic         ready;
  logic         busy;
  logic         acknowledge;
  logic [31:0]  rdata;

  // Reset of one side alone
  // A ring reset drops the request. The core side still finishes an access it has begun, using the held fields,
  // and new frames are refused until the core side reads idle again.
  // A core reset leaves the request raised, so the access is served again after the initialisation sweep and the
  // ring side never waits on a lost acknowledge. A write can therefore run twice with the same data.

  // Hold the request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (request_valid && !request_open) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // Leave the held fields without reset, so that a ring reset never changes them while the core side samples them
  always_ff @(posedge ring_clk) begin
    if (request_valid && !request_open) begin
      held_write <= request_write;
      held_address <= request_address;
      held_wdata <= request_wdata;
    end
  end

  // Bring core state to the ring
  hogfish_sync #(
    .WIDTH (3)
  ) u_sync_ring (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  ({ready, busy, acknowledge}),
    .data_out ({ready_ring, busy_ring, acknowledge_ring})
  );

  // The synchronized ready resets to 0 with the other two bits, so the two cycles in which busy and acknowledge
  // still show their reset value after a ring reset are covered by a refusal.
  assign core_ready = ready_ring;
  assign request_open = request || busy_ring || acknowledge_ring;
  assign response_valid = request && acknowledge_ring;
  assign response_rdata = rdata;

  // Bring the request to the core
  hogfish_sync #(
    .WIDTH (1)
  ) u_sync_core (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  // Sequence one access
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_core) begin
          state_next = WAKE;
        end
      end
      WAKE: begin
        state_next = ISSUE;
      end
      ISSUE: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (cfg_done) begin
          state_next = ANSWER;
        end
      end
      ANSWER: begin
        if (!request_core) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Raise the engine clock request two cycles ahead of cfg_valid, because the root gate enable is registered
  // once more before the engine branch gets its first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      cfg_pending <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      state <= state_next;
      ready <= engine_ready;
      busy <= (state_next != IDLE);
      acknowledge <= (state_next == ANSWER);
      cfg_pending <= (state_next == WAKE) || (state_next == ISSUE) || (state_next == WAIT);
      cfg_valid <= (state == ISSUE);
    end
  end

  // Capture the answer, held across a core reset for the ring side
  always_ff @(posedge clk) begin
    if (state == WAIT && cfg_done) begin
      rdata <= cfg_rdata;
    end
  end

  // Drive the engine from the held fields
  assign cfg_write = held_write;
  assign cfg_address = held_address;
  assign cfg_wdata = held_wdata;

endmodule
