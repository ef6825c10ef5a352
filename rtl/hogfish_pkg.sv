// Hogfish-SHP shared definitions

package hogfish_pkg;

  // Sizes
  localparam int GROUPS_DEFAULT = 44;
  localparam int QUEUES = 512;
  localparam int QUEUE_BITS = 9;
  localparam int GROUP_BITS = 6;
  localparam int LENGTH_BITS = 14;
  localparam int TIME_BITS = 32;
  localparam int DUE_BITS = 16;
  localparam int PERIOD_BITS = 14;
  localparam int RATE_BITS = 24;
  localparam int BURST_BITS = 16;
  localparam int CREDIT_BITS = 31;
  localparam int BACKLOG_BITS = 32;

  // Credit arithmetic
  localparam int CREDIT_FRACTION = 14;
  localparam int RATE_FRACTION = 20;
  localparam int ELAPSED_BITS = 24;
  localparam int PERIOD_MIN = 6;
  localparam int LATE_LIMIT = 16384;

  // Profile word (P)
  localparam int P_GROUP_LSB = 0;
  localparam int P_RATE_LSB = 6;
  localparam int P_BURST_LSB = 30;

  // Credit word (C1)
  localparam int C1_OUTSTANDING = 31;

  // Next-link word (L1)
  localparam int L1_LINKED = 9;

  // Descriptor word (D)
  localparam int D_PERIOD_LSB = 9;

  // Notification word (NF)
  localparam int NF_DEQUEUE = 31;
  localparam int NF_QUEUE_LSB = 22;
  localparam int NF_LENGTH_LSB = 0;

  // Moves word (MV)
  localparam int MV_QUEUE_LSB = 0;
  localparam int MV_GROUP_LSB = 9;

  // Register map
  localparam logic [15:0] REG_PROFILE_BASE = 16'h0000;
  localparam logic [15:0] REG_PERIOD_BASE = 16'h0400;
  localparam logic [15:0] REG_DUE_BASE = 16'h0600;
  localparam logic [15:0] REG_BACKLOG_BASE = 16'h0800;
  localparam logic [15:0] REG_CREDIT_BASE = 16'h0A00;
  localparam logic [15:0] REG_STATUS = 16'h1000;
  localparam logic [15:0] REG_VERSION = 16'h1001;
  localparam logic [31:0] VERSION = 32'h4853_0001;

  // Status bits
  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_UNDERFLOW = 1;
  localparam int STATUS_CONFIG_ERROR = 2;

  // Ring frame header
  localparam logic [1:0] RING_OP_NONE = 2'b00;
  localparam logic [1:0] RING_OP_WRITE = 2'b01;
  localparam logic [1:0] RING_OP_READ = 2'b10;
  localparam logic [1:0] RING_OP_FETCH = 2'b11;
  localparam int RING_SERVED = 13;
  localparam int RING_BUSY = 12;
  localparam int RING_HOP_LSB = 6;
  localparam int RING_HOP_BITS = 6;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1001;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1485_3001;

  // Macro order in MBIST status
  localparam int MACROS = 10;
  localparam int MEM_NF = 0;
  localparam int MEM_EF = 1;
  localparam int MEM_P = 2;
  localparam int MEM_C1 = 3;
  localparam int MEM_C2 = 4;
  localparam int MEM_C3 = 5;
  localparam int MEM_L1 = 6;
  localparam int MEM_L2 = 7;
  localparam int MEM_D = 8;
  localparam int MEM_MV = 9;

endpackage
