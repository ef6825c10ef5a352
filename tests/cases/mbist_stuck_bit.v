// Single-port SRAM core with a stuck bit

/* verilator lint_off DECLFILENAME */

// Stands in for the kit's single-port core model in the MBIST fault run. Bit 5 of
// word 17 reads 0 in the 64-word macro (D) only, so the 512-word macro (P) passes.
module SRAM_1P_behavioral_bm_bist (
  A_ADDR, A_DIN, A_BM, A_MEN, A_WEN, A_REN, A_CLK, A_DLY, A_DOUT,
  A_BIST_EN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_CLK
);

  parameter P_DATA_WIDTH = 24;
  parameter P_ADDR_WIDTH = 14;

  localparam STUCK_WORDS = 64;
  localparam STUCK_ADDRESS = 17;
  localparam STUCK_BIT = 5;

  input  [P_ADDR_WIDTH-1:0] A_ADDR;
  input  [P_DATA_WIDTH-1:0] A_DIN;
  input  [P_DATA_WIDTH-1:0] A_BM;
  input                     A_MEN;
  input                     A_WEN;
  input                     A_REN;
  input                     A_CLK;
  /* verilator lint_off UNUSEDSIGNAL */
  input                     A_DLY;
  /* verilator lint_on UNUSEDSIGNAL */
  output [P_DATA_WIDTH-1:0] A_DOUT;
  input                     A_BIST_EN;
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR;
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN;
  input  [P_DATA_WIDTH-1:0] A_BIST_BM;
  input                     A_BIST_MEN;
  input                     A_BIST_WEN;
  input                     A_BIST_REN;
  input                     A_BIST_CLK;

  reg  [P_DATA_WIDTH-1:0] words [0:(1 << P_ADDR_WIDTH) - 1];
  reg  [P_DATA_WIDTH-1:0] read_data;
  wire [P_ADDR_WIDTH-1:0] address;
  wire [P_DATA_WIDTH-1:0] data;
  wire [P_DATA_WIDTH-1:0] mask;
  wire                    enable;
  wire                    write;
  wire                    read;
  wire                    clock;
  wire [P_DATA_WIDTH-1:0] merged;
  reg  [P_DATA_WIDTH-1:0] stored;

  // Select the BIST port
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Merge the masked write and force the stuck bit
  assign merged = (words[address] & ~mask) | (data & mask);

  always @(*) begin
    stored = merged;
    if ((1 << P_ADDR_WIDTH) == STUCK_WORDS && address == STUCK_ADDRESS) begin
      stored[STUCK_BIT] = 1'b0;
    end
  end

  // Write, with the written word on the output when read is also set
  always @(posedge clock) begin
    if (enable && write) begin
      words[address] <= stored;
      if (read) begin
        read_data <= stored;
      end
    end else if (enable && read) begin
      read_data <= words[address];
    end
  end

  assign A_DOUT = read_data;

endmodule
