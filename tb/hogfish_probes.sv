// Testbench probe state
/* verilator lint_off UNUSEDSIGNAL */

package hogfish_probe;

  // Macros in the order of the MBIST status bits
  localparam int MACRO_COUNT = 10;
  localparam int MACRO_C1 = 3;
  localparam int MACRO_L2 = 7;
  localparam int MACRO_D = 8;
  localparam int GROUP_SLOTS = 64;

  // Wheel state, seen only where the wheel stands as its own module
  bit wheel_seen;
  logic [GROUP_SLOTS-1:0] group_active;
  logic [GROUP_SLOTS-1:0] group_due;

  // Root gate enables of the wheel and engine branches
  bit wheel_gate_seen;
  bit engine_gate_seen;
  logic wheel_gate;
  logic engine_gate;

  // Macro ports
  bit macro_seen [MACRO_COUNT];
  int clashes;
  string first_clash;

  // Planted faults, one read data bit of one port of a macro
  bit fault_armed [MACRO_COUNT][2];
  int fault_bit [MACRO_COUNT][2];
  logic fault_value [MACRO_COUNT][2];

  function automatic string macro_label(int index);
    case (index)
      0: return "nf";
      1: return "ef";
      2: return "p";
      3: return "c1";
      4: return "c2";
      5: return "c3";
      6: return "l1";
      7: return "l2";
      8: return "d";
      default: return "mv";
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Find the macro from the wrapper name in an instance path (u_mem_l2.)
  function automatic int macro_index(string path);
    for (int index = 0; index < MACRO_COUNT; index++) begin
      if (contains(path, {"u_mem_", macro_label(index), "."})) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic void record_clash(int index, string port);
    clashes++;
    if (clashes == 1) begin
      first_clash = $sformatf("%s port %s at %0.1f ns", macro_label(index), port, $realtime / 1ns);
    end
  endfunction

  function automatic void clear_faults();
    for (int index = 0; index < MACRO_COUNT; index++) begin
      fault_armed[index][0] = 0;
      fault_armed[index][1] = 0;
    end
  endfunction

  function automatic void plant_fault(int index, int port, int bit_index, logic value);
    fault_bit[index][port] = bit_index;
    fault_value[index][port] = value;
    fault_armed[index][port] = 1;
  endfunction

endpackage
