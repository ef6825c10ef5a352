// Single-port SRAM wrapper

module hogfish_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic a_read,
  input  logic a_write,
  input  logic [$clog2(WORDS)-1:0] a_address,
  input  logic [BITS-1:0] a_data,
  input  logic [BITS-1:0] a_mask,
  output logic [BITS-1:0] a_q,
  input  logic bist_enable,
  input  logic bist_port_b,
  input  logic bist_read,
  input  logic bist_write,
  input  logic [8:0] bist_address,
  input  logic bist_data,
  output logic bist_fail
);

  localparam int ADDRESS_BITS = $clog2(WORDS);

  logic a_enable;
  logic a_write_enable;
  logic a_read_enable;
  logic [BITS-1:0] a_dout;
  logic a_read_pending;
  logic a_load;
  logic bist_macro_enable;
  logic bist_macro_select;
  logic bist_macro_write;
  logic bist_macro_read;
  logic [ADDRESS_BITS-1:0] bist_macro_address;
  logic [BITS-1:0] bist_macro_data;
  logic bist_read_load;

  // Hold the macro idle in test mode
  assign a_enable = ~test_mode & (a_read | a_write);
  assign a_write_enable = ~test_mode & a_write;
  assign a_read_enable = ~test_mode & a_read;

  // Collar
  hogfish_mbist_collar #(
    .WORDS(WORDS),
    .BITS(BITS),
    .PORTS(1)
  ) u_collar (
    .clk(clk),
    .test_mode(test_mode),
    .bist_enable(bist_enable),
    .bist_port_b(bist_port_b),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .macro_enable(bist_macro_enable),
    .macro_select(bist_macro_select),
    .macro_write(bist_macro_write),
    .macro_read(bist_macro_read),
    .macro_address(bist_macro_address),
    .macro_data(bist_macro_data),
    .read_load(bist_read_load),
    .read_data(a_q),
    .bist_fail(bist_fail)
  );

  // Pick the kit macro for this size
  if (WORDS == 512 && BITS == 64) begin : g_512x64
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(a_enable),
      .A_WEN(a_write_enable),
      .A_REN(a_read_enable),
      .A_ADDR(a_address),
      .A_DIN(a_data),
      .A_DLY(1'b1),
      .A_DOUT(a_dout),
      .A_BM(a_mask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_macro_enable),
      .A_BIST_MEN(bist_macro_select),
      .A_BIST_WEN(bist_macro_write),
      .A_BIST_REN(bist_macro_read),
      .A_BIST_ADDR(bist_macro_address),
      .A_BIST_DIN(bist_macro_data),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_64x64
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
      .A_CLK(clk),
      .A_MEN(a_enable),
      .A_WEN(a_write_enable),
      .A_REN(a_read_enable),
      .A_ADDR(a_address),
      .A_DIN(a_data),
      .A_DLY(1'b1),
      .A_DOUT(a_dout),
      .A_BM(a_mask),
      .A_BIST_CLK(clk),
      .A_BIST_EN(bist_macro_enable),
      .A_BIST_MEN(bist_macro_select),
      .A_BIST_WEN(bist_macro_write),
      .A_BIST_REN(bist_macro_read),
      .A_BIST_ADDR(bist_macro_address),
      .A_BIST_DIN(bist_macro_data),
      .A_BIST_BM({BITS{1'b1}})
    );
  end else begin : g_unsupported
    $error("hogfish_sram_1p: no macro for %0d x %0d", WORDS, BITS);
  end

  // Load the read register the cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
    end else begin
      a_read_pending <= a_read_enable;
    end
  end

  assign a_load = ~test_mode & (a_read_pending | bist_read_load);

  // Capture macro output with no logic in between
  always_ff @(posedge clk) begin
    if (a_load) begin
      a_q <= a_dout;
    end
  end

endmodule
