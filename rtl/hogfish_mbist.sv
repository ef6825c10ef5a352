// MBIST controller

module hogfish_mbist
  import hogfish_pkg::*;
(
  input  logic clk,
  input  logic clk_bist,
  input  logic rst_n,
  input  logic start,
  input  logic abort,
  output logic bist_enable,
  output logic bist_port_b,
  output logic bist_read,
  output logic bist_write,
  output logic [8:0] bist_address,
  output logic bist_data,
  input  logic [MACROS-1:0] bist_fail,
  output logic running,
  output logic done,
  output logic fail,
  output logic [MACROS-1:0] fail_macro
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISH
  } phase_t;

  phase_t phase;
  logic port_b;
  logic background;
  logic [2:0] element;
  logic second;
  logic [8:0] address;
  logic [$clog2(DRAIN_CYCLES)-1:0] drain_count;
  logic descending;
  logic two_ops;
  logic op_write;
  logic op_invert;
  logic last_address;
  logic last_pass;
  logic [2:0] next_element;
  logic [8:0] first_address;

  // Run flag and status on the always branch
  // Only this flop raises the bist clock request, so it must not sit behind the gate it opens.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (start && !running) begin
      running <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_macro <= '0;
    end else if (running) begin
      fail_macro <= fail_macro | bist_fail;
      fail <= fail | (|bist_fail);
      if (phase == FINISH) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Decode the current March C- operation
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0 (data is background xor invert).
  always_comb begin
    descending = (element == 3'd3) || (element == 3'd4);
    two_ops = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
    op_write = (element == 3'd0) || second;
    case (element)
      3'd1: op_invert = second;
      3'd2: op_invert = ~second;
      3'd3: op_invert = second;
      3'd4: op_invert = ~second;
      default: op_invert = 1'b0;
    endcase
    last_address = descending ? (address == 9'd0) : (address == 9'd511);
    last_pass = port_b && background;
  end

  // Start each element at its own end of the address range
  assign next_element = element + 3'd1;
  assign first_address = ((next_element == 3'd3) || (next_element == 3'd4)) ? 9'd511 : 9'd0;

  // Sequence on the bist branch
  // The sequencer gets one edge after running falls and uses it to return to idle.
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      port_b <= 1'b0;
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      drain_count <= '0;
    end else if (!running) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          phase <= MARCH;
          port_b <= 1'b0;
          background <= 1'b0;
          element <= '0;
          second <= 1'b0;
          address <= '0;
        end
        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'(LAST_ELEMENT)) begin
              element <= next_element;
              address <= first_address;
            end else begin
              element <= '0;
              address <= '0;
              background <= ~background;
              if (background) begin
                port_b <= 1'b1;
              end
              if (last_pass) begin
                phase <= DRAIN;
                drain_count <= '0;
              end
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == $bits(drain_count)'(DRAIN_CYCLES - 1)) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= FINISH;
        end
      endcase
    end
  end

  // Register the bus to the collars
  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_port_b <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_enable <= running && (phase == MARCH || phase == DRAIN || phase == IDLE);
      bist_port_b <= port_b;
      bist_read <= running && (phase == MARCH) && !op_write;
      bist_write <= running && (phase == MARCH) && op_write;
      bist_address <= address;
      bist_data <= background ^ op_invert;
    end
  end

endmodule
