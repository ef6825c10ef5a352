// Pin dump of the macros and outputs
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

package pin_dump;

  int file;
  bit opened;
  int next_index;

  // Open the dump named by +pin_dump=FILE on first use
  function automatic int handle();
    string path;
    if (!opened) begin
      opened = 1;
      if (!$value$plusargs("pin_dump=%s", path)) begin
        $fatal(1, "pin dump: no +pin_dump=FILE given");
      end
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "pin dump: cannot open %s", path);
      end
    end
    return file;
  endfunction

endpackage

// One port of a macro, sampled at every falling clk edge
module pin_dump_port #(
  parameter int ADDRESS_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input logic clock,
  input logic enable,
  input logic write,
  input logic read,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0] data,
  input logic delay,
  input logic [DATA_BITS-1:0] mask,
  input logic [DATA_BITS-1:0] data_out,
  input logic bist_clock,
  input logic bist_select,
  input logic bist_enable,
  input logic bist_write,
  input logic bist_read,
  input logic [ADDRESS_BITS-1:0] bist_address,
  input logic [DATA_BITS-1:0] bist_data,
  input logic [DATA_BITS-1:0] bist_mask
);

  localparam int FIELDS = 17;

  int index;
  bit first = 1;
  int clock_edges;
  int bist_clock_edges;
  logic [63:0] value [FIELDS];
  logic [63:0] last [FIELDS];

  initial begin
    index = pin_dump::next_index++;
    $fwrite(pin_dump::handle(), "port %0d %m CLK MEN WEN REN ADDR DIN DLY BM DOUT BIST_CLK BIST_EN BIST_MEN BIST_WEN BIST_REN BIST_ADDR BIST_DIN BIST_BM\n", index);
  end

  // Count clock edges between samples
  always @(posedge clock) clock_edges++;
  always @(posedge bist_clock) bist_clock_edges++;

  // Write the fields that changed since the last sample
  always @(negedge hogfish_tb.clk) begin
    string line;
    value = '{64'(clock_edges), 64'(enable), 64'(write), 64'(read), 64'(address), 64'(data), 64'(delay),
              64'(mask), 64'(data_out), 64'(bist_clock_edges), 64'(bist_select), 64'(bist_enable),
              64'(bist_write), 64'(bist_read), 64'(bist_address), 64'(bist_data), 64'(bist_mask)};
    clock_edges = 0;
    bist_clock_edges = 0;
    line = "";
    for (int field = 0; field < FIELDS; field++) begin
      if (first || value[field] !== last[field]) begin
        line = {line, $sformatf(" %0d:%0h", field, value[field])};
        last[field] = value[field];
      end
    end
    first = 0;
    if (line != "") begin
      $fwrite(pin_dump::handle(), "%0.3f %0d%s\n", $realtime, index, line);
    end
  end

endmodule

// Outputs of the block, sampled at every falling clk edge
module pin_dump_outputs (
  input logic notify_ready,
  input logic eligible_valid,
  input logic [8:0] eligible_queue,
  input logic ring_out_valid,
  input logic [15:0] ring_out_data,
  input logic tdo,
  input logic tdo_enable,
  input logic [7:0] scan_out
);

  localparam int FIELDS = 8;

  int index;
  longint cycles;
  bit first = 1;
  logic [15:0] value [FIELDS];
  logic [15:0] last [FIELDS];

  initial begin
    index = pin_dump::next_index++;
    $fwrite(pin_dump::handle(), "outputs %0d %m notify_ready eligible_valid eligible_queue ring_out_valid ring_out_data tdo tdo_enable scan_out\n", index);
  end

  // Write the outputs that changed since the last sample
  always @(negedge hogfish_tb.clk) begin
    string line;
    value = '{16'(notify_ready), 16'(eligible_valid), 16'(eligible_queue), 16'(ring_out_valid), ring_out_data,
              16'(tdo), 16'(tdo_enable), 16'(scan_out)};
    cycles++;
    line = "";
    for (int field = 0; field < FIELDS; field++) begin
      if (first || value[field] !== last[field]) begin
        line = {line, $sformatf(" %0d:%0h", field, value[field])};
        last[field] = value[field];
      end
    end
    first = 0;
    if (line != "") begin
      $fwrite(pin_dump::handle(), "%0.3f %0d%s\n", $realtime, index, line);
    end
  end

  // Close the dump with the last sample time
  final begin
    $fwrite(pin_dump::handle(), "end %0.3f %0d\n", $realtime, cycles);
    $fclose(pin_dump::handle());
  end

endmodule

`define PIN_DUMP_PORT(MACRO, PORT, ADDRESS_WIDTH, DATA_WIDTH) \
  bind MACRO pin_dump_port #(.ADDRESS_BITS(ADDRESS_WIDTH), .DATA_BITS(DATA_WIDTH)) u_pin_dump_``PORT ( \
    .clock(PORT``_CLK), .enable(PORT``_MEN), .write(PORT``_WEN), .read(PORT``_REN), .address(PORT``_ADDR), \
    .data(PORT``_DIN), .delay(PORT``_DLY), .mask(PORT``_BM), .data_out(PORT``_DOUT), \
    .bist_clock(PORT``_BIST_CLK), .bist_select(PORT``_BIST_EN), .bist_enable(PORT``_BIST_MEN), \
    .bist_write(PORT``_BIST_WEN), .bist_read(PORT``_BIST_REN), .bist_address(PORT``_BIST_ADDR), \
    .bist_data(PORT``_BIST_DIN), .bist_mask(PORT``_BIST_BM));

`PIN_DUMP_PORT(RM_IHPSG13_1P_512x64_c2_bm_bist, A, 9, 64)
`PIN_DUMP_PORT(RM_IHPSG13_1P_64x64_c2_bm_bist, A, 6, 64)
`PIN_DUMP_PORT(RM_IHPSG13_2P_256x32_c2_bm_bist, A, 8, 32)
`PIN_DUMP_PORT(RM_IHPSG13_2P_256x32_c2_bm_bist, B, 8, 32)
`PIN_DUMP_PORT(RM_IHPSG13_2P_256x16_c2_bm_bist, A, 8, 16)
`PIN_DUMP_PORT(RM_IHPSG13_2P_256x16_c2_bm_bist, B, 8, 16)
`PIN_DUMP_PORT(RM_IHPSG13_2P_512x32_c2_bm_bist, A, 9, 32)
`PIN_DUMP_PORT(RM_IHPSG13_2P_512x32_c2_bm_bist, B, 9, 32)
`PIN_DUMP_PORT(RM_IHPSG13_2P_512x16_c2_bm_bist, A, 9, 16)
`PIN_DUMP_PORT(RM_IHPSG13_2P_512x16_c2_bm_bist, B, 9, 16)

bind hogfish64 pin_dump_outputs u_pin_dump_outputs (
  .notify_ready(notify_ready), .eligible_valid(eligible_valid), .eligible_queue(eligible_queue),
  .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .tdo(tdo), .tdo_enable(tdo_enable),
  .scan_out(scan_out));
