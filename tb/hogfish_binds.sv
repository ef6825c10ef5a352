// Probes bound into the RTL and the kit models
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */

// Follow the due state of every group
module hogfish_due_probe #(
  parameter int GROUPS = 64
) (
  input logic [GROUPS-1:0] active,
  input logic [hogfish_pkg::DUE_BITS-1:0] due [GROUPS]
);

  logic [hogfish_pkg::DUE_BITS-1:0] time_low;
  logic [hogfish_pkg::DUE_BITS-1:0] lateness [GROUPS];

  assign time_low = hogfish_engine.time_now[hogfish_pkg::DUE_BITS-1:0];

  initial begin
    hogfish_probe::wheel_seen = 1;
  end

  // Flag groups that are active with a lateness of 0 or more
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      lateness[group] = time_low - due[group];
      hogfish_probe::group_active[group] = active[group];
      hogfish_probe::group_due[group] = active[group] & ~lateness[group][hogfish_pkg::DUE_BITS-1];
    end
  end

endmodule

// Copy the enable of the wheel and engine root gates
module hogfish_gate_probe (
  input logic enable
);

  int branch;

  initial begin
    branch = 0;
    if (hogfish_probe::contains($sformatf("%m"), "u_gate_wheel")) begin
      branch = 1;
      hogfish_probe::wheel_gate_seen = 1;
    end else if (hogfish_probe::contains($sformatf("%m"), "u_gate_engine")) begin
      branch = 2;
      hogfish_probe::engine_gate_seen = 1;
    end
  end

  always @(enable) begin
    if (branch == 1) begin
      hogfish_probe::wheel_gate = enable;
    end else if (branch == 2) begin
      hogfish_probe::engine_gate = enable;
    end
  end

endmodule

// Watch one port of a macro and plant a fault behind it
module hogfish_port_probe #(
  parameter int PORT = 0
) (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read
);

  int index;

  initial begin
    index = hogfish_probe::macro_index($sformatf("%m"));
    if (index >= 0) begin
      hogfish_probe::macro_seen[index] = 1;
    end
  end

  always @(posedge clock) begin
    if (index >= 0 && enable === 1'b1 && write === 1'b1 && read === 1'b1) begin
      hogfish_probe::record_clash(index, PORT == 0 ? "A" : "B");
    end
  end

endmodule

// Force a read data bit of the kit's two-port model after every edge, so a
// read through the other port is left untouched
module hogfish_fault_2p (
  input logic clock_a,
  input logic clock_b
);

  int index;

  initial begin
    index = hogfish_probe::macro_index($sformatf("%m"));
  end

  always @(negedge clock_a) begin
    if (index >= 0 && hogfish_probe::fault_armed[index][0]) begin
      SRAM_2P_behavioral_bm_bist.dr_a_r[hogfish_probe::fault_bit[index][0]] = hogfish_probe::fault_value[index][0];
    end
  end

  always @(negedge clock_b) begin
    if (index >= 0 && hogfish_probe::fault_armed[index][1]) begin
      SRAM_2P_behavioral_bm_bist.dr_b_r[hogfish_probe::fault_bit[index][1]] = hogfish_probe::fault_value[index][1];
    end
  end

endmodule

module hogfish_fault_1p (
  input logic clock
);

  int index;

  initial begin
    index = hogfish_probe::macro_index($sformatf("%m"));
  end

  always @(negedge clock) begin
    if (index >= 0 && hogfish_probe::fault_armed[index][0]) begin
      SRAM_1P_behavioral_bm_bist.dr_r[hogfish_probe::fault_bit[index][0]] = hogfish_probe::fault_value[index][0];
    end
  end

endmodule

bind hogfish_wheel hogfish_due_probe #(.GROUPS(GROUPS)) u_due_probe (.active(active), .due(due));

bind sg13g2_slgcp_1 hogfish_gate_probe u_gate_probe (.enable(GATE));

bind SRAM_2P_behavioral_bm_bist hogfish_port_probe #(.PORT(0)) u_probe_a (
  .clock(A_CLK_MUX), .enable(A_MEN_MUX), .write(A_WEN_MUX), .read(A_REN_MUX));
bind SRAM_2P_behavioral_bm_bist hogfish_port_probe #(.PORT(1)) u_probe_b (
  .clock(B_CLK_MUX), .enable(B_MEN_MUX), .write(B_WEN_MUX), .read(B_REN_MUX));
bind SRAM_2P_behavioral_bm_bist hogfish_fault_2p u_fault (.clock_a(A_CLK_MUX), .clock_b(B_CLK_MUX));

bind SRAM_1P_behavioral_bm_bist hogfish_port_probe #(.PORT(0)) u_probe_a (
  .clock(CLK_MUX), .enable(MEN_MUX), .write(WEN_MUX), .read(REN_MUX));
bind SRAM_1P_behavioral_bm_bist hogfish_fault_1p u_fault (.clock(CLK_MUX));
