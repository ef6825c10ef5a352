// Configuration registers

module hogfish_config
  import hogfish_pkg::*;
#(
  parameter int GROUPS = 64
) (
  input  logic clk,
  input  logic clk_engine,
  input  logic rst_n,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic [31:0] cfg_rdata,
  output logic pending,
  input  logic run,
  output logic config_request,
  input  logic config_grant,
  input  logic [P_BURST_LSB+BURST_BITS-1:0] profile,
  output logic profile_read_next,
  output logic profile_write_next,
  output logic [QUEUE_BITS-1:0] profile_address_next,
  output logic [63:0] profile_data_next,
  output logic [63:0] profile_mask_next,
  input  logic [PERIOD_BITS-1:0] period,
  output logic descriptor_read_next,
  output logic descriptor_write_next,
  output logic [GROUP_BITS-1:0] descriptor_address_next,
  output logic [63:0] descriptor_data_next,
  output logic [63:0] descriptor_mask_next,
  input  logic [31:0] credit,
  output logic credit_read_next,
  output logic [QUEUE_BITS-1:0] credit_address_next,
  input  logic [BACKLOG_BITS-1:0] backlog,
  output logic backlog_read_next,
  output logic [QUEUE_BITS-1:0] backlog_address_next,
  input  logic [DUE_BITS-1:0] due,
  input  logic due_active,
  output logic due_read_load,
  output logic [GROUP_BITS-1:0] due_read_group,
  output logic move_push,
  output logic [QUEUE_BITS-1:0] move_push_queue,
  output logic [GROUP_BITS-1:0] move_push_group,
  input  logic move_room,
  input  logic underflow,
  input  logic init_done,
  output logic busy
);

  typedef enum logic [2:0] {
    TARGET_PROFILE = 3'd0,
    TARGET_PERIOD = 3'd1,
    TARGET_BACKLOG = 3'd2,
    TARGET_CREDIT = 3'd3,
    TARGET_DUE = 3'd4
  } target_t;

  // Always-branch request
  logic hold_valid;
  logic hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;

  // Engine side
  logic started;
  logic waiting;
  logic [2:0] step;
  logic finish;
  target_t target;
  logic target_write;
  logic target_shape;
  logic [QUEUE_BITS-1:0] target_queue;
  logic [GROUP_BITS-1:0] target_group;
  logic [21:0] target_wdata;
  logic [RATE_BITS-1:0] staged_rate;
  logic underflow_sticky;
  logic config_error_sticky;

  logic start;
  logic is_profile;
  logic is_period;
  logic is_backlog;
  logic is_credit;
  logic is_due;
  logic is_status;
  logic is_version;
  logic [GROUP_BITS-1:0] address_group;
  logic period_in_range;
  logic shape_group_valid;
  logic immediate;
  logic immediate_error;
  logic [31:0] immediate_data;
  logic [31:0] memory_data;

  // Hold the request until the engine answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      if (cfg_valid) begin
        hold_valid <= 1'b1;
      end else if (hold_valid & finish) begin
        hold_valid <= 1'b0;
        cfg_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      hold_write <= cfg_write;
      hold_address <= cfg_address;
      hold_wdata <= cfg_wdata;
    end
  end

  assign pending = hold_valid;

  // Decode the address
  assign address_group = hold_address[GROUP_BITS-1:0];
  assign is_profile = hold_address[15:10] == REG_PROFILE_BASE[15:10];
  assign is_period = (hold_address[15:GROUP_BITS] == REG_PERIOD_BASE[15:GROUP_BITS]) & (int'(address_group) < GROUPS);
  assign is_backlog = hold_address[15:QUEUE_BITS] == REG_BACKLOG_BASE[15:QUEUE_BITS];
  assign is_credit = hold_address[15:QUEUE_BITS] == REG_CREDIT_BASE[15:QUEUE_BITS];
  assign is_due = (hold_address[15:GROUP_BITS] == REG_DUE_BASE[15:GROUP_BITS]) & (int'(address_group) < GROUPS);
  assign is_status = hold_address == REG_STATUS;
  assign is_version = hold_address == REG_VERSION;
  assign period_in_range = hold_wdata[PERIOD_BITS-1:0] >= PERIOD_BITS'(PERIOD_MIN);
  assign shape_group_valid = int'(hold_wdata[16 +: GROUP_BITS]) < GROUPS;

  // Sort out immediate accesses
  always_comb begin
    immediate = 1'b1;
    immediate_error = 1'b0;
    immediate_data = '0;
    if (is_profile) begin
      if (hold_write & ~hold_address[0]) begin
        immediate = 1'b1;
      end else if (hold_write & ~shape_group_valid) begin
        immediate_error = 1'b1;
      end else begin
        immediate = 1'b0;
      end
    end else if (is_period) begin
      if (hold_write & ~period_in_range) begin
        immediate_error = 1'b1;
      end else begin
        immediate = 1'b0;
      end
    end else if (is_backlog | is_credit | is_due) begin
      immediate = hold_write;
    end else if (is_status) begin
      immediate_data[STATUS_INIT_DONE] = init_done;
      immediate_data[STATUS_UNDERFLOW] = underflow_sticky;
      immediate_data[STATUS_CONFIG_ERROR] = config_error_sticky;
    end else if (is_version) begin
      immediate_data = VERSION;
    end
  end

  assign start = hold_valid & ~started & ~finish & run;

  // Run one access
  always_ff @(posedge clk_engine or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      waiting <= 1'b0;
      step <= '0;
      finish <= 1'b0;
      staged_rate <= '0;
      underflow_sticky <= 1'b0;
      config_error_sticky <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      finish <= 1'b0;
      if (underflow) begin
        underflow_sticky <= 1'b1;
      end
      if (~hold_valid) begin
        started <= 1'b0;
      end
      if (start) begin
        started <= 1'b1;
        if (immediate) begin
          finish <= 1'b1;
          cfg_rdata <= immediate_data;
          if (immediate_error) begin
            config_error_sticky <= 1'b1;
          end
          if (is_profile & hold_write & ~hold_address[0]) begin
            staged_rate <= hold_wdata[RATE_BITS-1:0];
          end
          if (is_status & hold_write) begin
            if (hold_wdata[STATUS_UNDERFLOW]) begin
              underflow_sticky <= 1'b0;
            end
            if (hold_wdata[STATUS_CONFIG_ERROR]) begin
              config_error_sticky <= 1'b0;
            end
          end
        end else begin
          waiting <= 1'b1;
        end
      end
      if (config_grant) begin
        waiting <= 1'b0;
        step <= 3'd1;
      end else if (step != '0) begin
        step <= step + 1'b1;
      end
      if (step == 3'd3) begin
        cfg_rdata <= target_write ? '0 : memory_data;
        step <= '0;
        finish <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (start) begin
      target_write <= hold_write;
      target_shape <= hold_address[0];
      target_group <= address_group;
      target_wdata <= hold_wdata[21:0];
      if (is_profile) begin
        target <= TARGET_PROFILE;
        target_queue <= hold_address[QUEUE_BITS:1];
      end else if (is_period) begin
        target <= TARGET_PERIOD;
        target_queue <= hold_address[QUEUE_BITS-1:0];
      end else if (is_backlog) begin
        target <= TARGET_BACKLOG;
        target_queue <= hold_address[QUEUE_BITS-1:0];
      end else if (is_due) begin
        target <= TARGET_DUE;
        target_queue <= hold_address[QUEUE_BITS-1:0];
      end else begin
        target <= TARGET_CREDIT;
        target_queue <= hold_address[QUEUE_BITS-1:0];
      end
    end
  end

  // Ask for the ring-operation slot
  // A shape write also queues a move, so it waits for room in the moves FIFO.
  assign config_request = waiting & ~(target == TARGET_PROFILE & target_write & ~move_room);

  // Access the macros
  // Every target is accessed in the first cycle of the granted slot, so the period read
  // of the decision in the second cycle finds D free.
  always_comb begin
    profile_read_next = config_grant & (target == TARGET_PROFILE) & ~target_write;
    profile_write_next = config_grant & (target == TARGET_PROFILE) & target_write;
    profile_address_next = target_queue;
    profile_data_next = '0;
    profile_data_next[P_RATE_LSB +: RATE_BITS] = staged_rate;
    profile_data_next[P_BURST_LSB +: BURST_BITS] = target_wdata[BURST_BITS-1:0];
    profile_mask_next = '0;
    profile_mask_next[P_RATE_LSB +: RATE_BITS] = '1;
    profile_mask_next[P_BURST_LSB +: BURST_BITS] = '1;
    credit_read_next = config_grant & (target == TARGET_CREDIT);
    credit_address_next = target_queue;
    backlog_read_next = config_grant & (target == TARGET_BACKLOG);
    backlog_address_next = target_queue;
    descriptor_read_next = config_grant & (target == TARGET_PERIOD) & ~target_write;
    descriptor_write_next = config_grant & (target == TARGET_PERIOD) & target_write;
    descriptor_address_next = target_group;
    descriptor_data_next = '0;
    descriptor_data_next[D_PERIOD_LSB +: PERIOD_BITS] = target_wdata[PERIOD_BITS-1:0];
    descriptor_mask_next = '0;
    descriptor_mask_next[D_PERIOD_LSB +: PERIOD_BITS] = '1;
  end

  // Sample the wheel in cycle 0 of the granted slot
  assign due_read_load = (step == 3'd1) & (target == TARGET_DUE);
  assign due_read_group = target_group;

  // Queue the move
  // A move to the group the queue is already in does nothing, so every shape write queues one.
  assign move_push = (step == 3'd1) & (target == TARGET_PROFILE) & target_write & target_shape;
  assign move_push_queue = target_queue;
  assign move_push_group = target_wdata[16 +: GROUP_BITS];

  // Pick the read data
  always_comb begin
    memory_data = '0;
    case (target)
      TARGET_PROFILE: begin
        if (target_shape) begin
          memory_data[BURST_BITS-1:0] = profile[P_BURST_LSB +: BURST_BITS];
          memory_data[16 +: GROUP_BITS] = profile[P_GROUP_LSB +: GROUP_BITS];
        end else begin
          memory_data[RATE_BITS-1:0] = profile[P_RATE_LSB +: RATE_BITS];
        end
      end
      TARGET_PERIOD: begin
        memory_data[PERIOD_BITS-1:0] = period;
      end
      TARGET_BACKLOG: begin
        memory_data = backlog;
      end
      TARGET_DUE: begin
        memory_data[DUE_BITS-1:0] = due;
        memory_data[DUE_BITS] = due_active;
      end
      default: begin
        memory_data = credit;
      end
    endcase
  end

  assign busy = started | finish | waiting | (step != '0);

endmodule
