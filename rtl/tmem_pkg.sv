// Shared sizes, encodings and descriptor fields of the TMEM block.
package tmem_pkg;

  // SIZES
  localparam int INFLIGHT_DEPTH = 16;       // in-flight table entries, 16 to 48
  localparam int QUADRANTS = 4;
  localparam int BANKS = 8;
  localparam int COLUMNS = 256;
  localparam int BEATS = 4;                 // beats per column
  localparam int DESC_QUEUE_DEPTH = 64;
  localparam int MMA_QUEUE_DEPTH = 4;       // per quadrant, one credit each
  localparam int LOAD_QUEUE_DEPTH = 4;      // per quadrant, one credit each
  localparam int ALLOC_FIFO_DEPTH = 4;
  localparam int ANSWER_QUEUE_DEPTH = 4;    // bar_ writes waiting for bar_ready
  localparam int GRANULES = 8;              // allocation granules of 32 columns

  localparam int DESC_WIDTH = 192;
  localparam int BEAT_WIDTH = 256;
  localparam int BANK_WIDTH = 128;
  localparam int TAG_WIDTH = 6;

  // OPCODES
  localparam logic [3:0] OP_MMA = 4'h1;
  localparam logic [3:0] OP_LOAD = 4'h2;
  localparam logic [3:0] OP_ALLOC = 4'h3;
  localparam logic [3:0] OP_FREE = 4'h4;
  localparam logic [3:0] OP_COMMIT = 4'h5;

  // INSTRUCTION WORD FIELDS (descriptor bits 63:0)
  localparam int F_OPCODE_LSB = 0;          // [3:0]
  localparam int F_MASK_LSB = 4;            // [7:4] quadrant mask
  localparam int F_COLUMN_LSB = 8;          // [15:8] first column
  localparam int F_COUNT_LSB = 16;          // [23:16] columns minus one
  localparam int F_ACCUMULATE = 24;         // [24]
  localparam int F_TAG_LSB = 26;            // [31:26]
  localparam int F_ADDRESS_LSB = 32;        // [63:32] shared-memory address

  // BROADCAST OPERATIONS
  localparam logic [1:0] BCAST_MMA = 2'd0;
  localparam logic [1:0] BCAST_MMA_ACCUMULATE = 2'd1;
  localparam logic [1:0] BCAST_LOAD = 2'd2;

  // DONE KINDS
  localparam logic DONE_MMA = 1'b0;
  localparam logic DONE_LOAD = 1'b1;

  // BAR_ KINDS AND ALLOCATION STATUS
  localparam logic BAR_ARRIVAL = 1'b0;
  localparam logic BAR_ALLOC_RESULT = 1'b1;
  localparam logic [1:0] ALLOC_GRANTED = 2'd0;
  localparam logic [1:0] ALLOC_RETRY = 2'd1;
  localparam logic [1:0] ALLOC_BAD_SIZE = 2'd2;

  // ISSUE ERROR FLAGS
  localparam int ISSUE_ERRORS = 7;
  localparam int ERR_BAD_OPCODE = 0;
  localparam int ERR_MMA_RANGE = 1;
  localparam int ERR_LOAD_CLIPPED = 2;
  localparam int ERR_EMPTY_MASK = 3;
  localparam int ERR_ALLOC_SIZE = 4;
  localparam int ERR_ALLOC_RETRY = 5;
  localparam int ERR_FREE_UNALLOCATED = 6;

  // QUADRANT ERROR FLAGS
  localparam int QUADRANT_ERRORS = 3;
  localparam int ERR_EARLY_LAST = 0;
  localparam int ERR_LATE_LAST = 1;
  localparam int ERR_STRAY_WRITEBACK = 2;

  // REGISTER MAP (reg_addr, one 32-bit register per address)
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERROR = 8'h03;
  localparam logic [7:0] REG_DESC_COUNT = 8'h04;
  localparam logic [7:0] REG_CMD_COUNT = 8'h05;
  localparam logic [7:0] REG_BAR_COUNT = 8'h06;
  localparam logic [7:0] REG_SCRATCH = 8'h07;
  localparam logic [31:0] ID_VALUE = 32'h544D_454D;

endpackage
