// Exchange unit constants

package icx_pkg;

  // sizes
  localparam int TILES = 8;
  localparam int WORD_BITS = 128;
  localparam int SRF_BITS = 256;
  localparam int SPILL_DEPTH = 256;
  localparam int UCODE_DEPTH = 256;
  localparam int HOLD_BITS = 9;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;

  // step modes
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PERM = 2'd1;
  localparam logic [1:0] MODE_BCAST = 2'd2;
  localparam logic [1:0] MODE_COND = 2'd3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_PROG_START = 12'h00C;
  localparam logic [11:0] REG_PROG_END = 12'h010;
  localparam logic [11:0] REG_PROG_LOOPS = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_BIST_RESULT = 12'h020;
  localparam logic [11:0] REG_UCODE_BASE = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4943_5801;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
