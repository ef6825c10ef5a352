// Group server

module hogfish_server
  import hogfish_pkg::*;
(
  input  logic clk_engine,
  input  logic rst_n,
  input  logic serve_valid,
  input  logic [GROUP_BITS-1:0] serve_group,
  input  logic [QUEUE_BITS-1:0] next_link,
  output logic head_read_next,
  output logic decision_valid,
  output logic [GROUP_BITS-1:0] decision_group,
  output logic descriptor_write_next,
  output logic [GROUP_BITS-1:0] descriptor_address_next,
  output logic [63:0] descriptor_data_next,
  output logic [63:0] descriptor_mask_next,
  output logic busy
);

  logic [4:1] stage_valid;
  logic [GROUP_BITS-1:0] stage_group [1:4];

  // Shift the decision stages
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], serve_valid};
    end
  end

  always_ff @(posedge clk_engine) begin
    stage_group[1] <= serve_group;
    stage_group[2] <= stage_group[1];
    stage_group[3] <= stage_group[2];
    stage_group[4] <= stage_group[3];
  end

  // Read from the head
  assign head_read_next = stage_valid[1];

  // Hand over the head
  assign decision_valid = stage_valid[2];
  assign decision_group = stage_group[2];

  // Write back the successor
  // The head field alone is written, so a period written by the configuration block in
  // between is kept.
  always_comb begin
    descriptor_write_next = stage_valid[4];
    descriptor_address_next = stage_group[4];
    descriptor_data_next = '0;
    descriptor_data_next[D_HEAD_LSB +: QUEUE_BITS] = next_link;
    descriptor_mask_next = '0;
    descriptor_mask_next[D_HEAD_LSB +: QUEUE_BITS] = '1;
  end

  assign busy = serve_valid | (|stage_valid);

endmodule
