// Group server

module hogfish_server
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic serve_valid,
  input  logic [GROUP_BITS-1:0] serve_group,
  input  logic [QUEUE_BITS-1:0] serve_head,
  input  logic [QUEUE_BITS-1:0] next_link,
  input  logic decision_forward,
  input  logic [QUEUE_BITS-1:0] decision_forward_next,
  output logic head_read_next,
  output logic decision_valid,
  output logic [QUEUE_BITS-1:0] decision_queue,
  output logic check_valid,
  output logic [QUEUE_BITS-1:0] check_head,
  output logic decision_write,
  output logic [GROUP_BITS-1:0] decision_write_group,
  output logic [QUEUE_BITS-1:0] decision_next_head,
  output logic [QUEUE_BITS-1:0] decision_tail,
  output logic busy
);

  logic [4:2] stage_valid;
  logic [GROUP_BITS-1:0] stage_group [2:4];
  logic [QUEUE_BITS-1:0] stage_head [3:4];

  // Shift the decision stages
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:2], serve_valid};
    end
  end

  always_ff @(posedge clk_engine) begin
    stage_group[2] <= serve_group;
    stage_group[3] <= stage_group[2];
    stage_group[4] <= stage_group[3];
    stage_head[3] <= serve_head;
    stage_head[4] <= stage_head[3];
  end

  // Read from the head
  assign head_read_next = serve_valid;

  // Hand over the head
  assign decision_valid = stage_valid[2];
  assign decision_queue = serve_head;

  // Check the link write of the ring operation
  assign check_valid = stage_valid[3];
  assign check_head = stage_head[3];

  // Rotate the ring
  // The served head becomes the tail and its successor the head. A link word that the ring
  // operation of this slot writes after the read is taken from its write register.
  assign decision_write = stage_valid[4];
  assign decision_write_group = stage_group[4];
  assign decision_next_head = decision_forward ? decision_forward_next : next_link;
  assign decision_tail = stage_head[4];

  assign busy = serve_valid | (|stage_valid);

endmodule
