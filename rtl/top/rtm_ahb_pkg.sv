// AHB register map and settings messages

package rtm_ahb_pkg;

  // register word offsets (ahb_haddr[11:2])
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_IDLE_CYCLES = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h004;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] REG_CRC_ERRORS = 10'h006;
  localparam logic [9:0] REG_REWINDS = 10'h007;
  localparam logic [9:0] REG_WAKE_LOG = 10'h008;
  localparam logic [9:0] REG_MAP_INDEX = 10'h00C;
  localparam logic [9:0] REG_MAP_DATA = 10'h00D;
  localparam logic [9:0] REG_MASK_DATA = 10'h00E;
  localparam logic [9:0] REG_COUNT_INDEX = 10'h010;
  localparam logic [9:0] REG_COUNT_DATA = 10'h011;

  localparam logic [31:0] BLOCK_ID = 32'h52544D01;

  // reset values
  localparam logic [15:0] IDLE_CYCLES_DEFAULT = 16'd64;

  // settings messages
  localparam logic [2:0] SET_NONE = 3'd0;
  localparam logic [2:0] SET_CTRL = 3'd1;
  localparam logic [2:0] SET_IDLE_CYCLES = 3'd2;
  localparam logic [2:0] SET_MAP = 3'd3;
  localparam logic [2:0] SET_REPLAY_START = 3'd4;
  localparam logic [2:0] SET_REPLAY_END = 3'd5;

  // map words per channel, word 4 holds mask bits [135:128]
  localparam int MAP_WORDS = 5;

endpackage
