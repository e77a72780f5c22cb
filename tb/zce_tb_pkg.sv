// Zapateado-ZCE testbench package

package zce_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h00C;
  localparam logic [11:0] REG_STRAY_BEATS   = 12'h010;
  localparam logic [11:0] REG_FORMAT_ERRORS = 12'h014;
  localparam logic [11:0] REG_GUARD_ERRORS  = 12'h018;
  localparam logic [11:0] REG_ZONE_INDEX    = 12'h020;
  localparam logic [11:0] REG_ZONE_START_LO = 12'h024;
  localparam logic [11:0] REG_ZONE_START_HI = 12'h028;
  localparam logic [11:0] REG_ZONE_CAPACITY = 12'h02C;
  localparam logic [11:0] REG_ZONE_WP       = 12'h030;
  localparam logic [11:0] REG_ZONE_STATE    = 12'h034;
  localparam logic [11:0] REG_ZONE_COMMAND  = 12'h038;
  localparam logic [11:0] REG_CPL_COUNT     = 12'h040;
  localparam logic [11:0] REG_CPL_HEAD      = 12'h044;
  localparam logic [11:0] REG_CPL_LBA_LO    = 12'h048;
  localparam logic [11:0] REG_CPL_LBA_HI    = 12'h04C;
  localparam logic [11:0] REG_CPL_POP       = 12'h050;
  localparam logic [11:0] REG_SLOT_STATUS   = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5A43_4501;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // IRQ_STATUS bits
  localparam int IRQ_COMPLETION    = 0;
  localparam int IRQ_STRAY         = 1;
  localparam int IRQ_APPEND_FORMAT = 2;
  localparam int IRQ_GUARD         = 3;
  localparam int IRQ_READ_ERROR    = 4;

  // Zone states and completion status
  localparam int ZONE_CLOSED = 0;
  localparam int ZONE_OPEN   = 1;
  localparam int ZONE_FULL   = 2;

  localparam int CPL_OK        = 0;
  localparam int CPL_INVALID   = 1;
  localparam int CPL_NOT_OPEN  = 2;
  localparam int CPL_CAPACITY  = 3;
  localparam int CPL_MALFORMED = 4;

  localparam int NUM_SLOTS   = 16;
  localparam int NUM_LINKS   = 4;
  localparam int BLOCK_BEATS = 257;
  localparam int LINK_CREDITS = 8;
  localparam int LINK_RESTART_CYCLES = 16;
  localparam int BACKEND_STOP_CYCLES = 12;
  localparam int ISSUE_DELAY = 6;

  // Append data lives in its own key space, apart from every source LBA
  localparam logic [59:0] APPEND_KEY_BASE = 60'h800_0000_0000_0000;

  // CRC-16 T10-DIF
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    /* verilator no_inline_task */
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[15] ? ((value << 1) ^ 16'h8BB7) : (value << 1);
    return value;
  endfunction

  function automatic logic [15:0] crc16_beat(input logic [15:0] crc, input logic [127:0] beat);
    /* verilator no_inline_task */
    logic [15:0] value = crc;
    for (int byte_index = 0; byte_index < 16; byte_index++)
      value = crc16_byte(value, beat[8*byte_index +: 8]);
    return value;
  endfunction

  // Mixing for beat data
  function automatic logic [63:0] mix64(input logic [63:0] seed);
    /* verilator no_inline_task */
    logic [63:0] value = seed ^ 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
    value = (value ^ (value >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
    return value ^ (value >> 33);
  endfunction

  function automatic logic [127:0] beat_data(input logic [59:0] key, input int index);
    /* verilator no_inline_task */
    logic [63:0] block_hash = mix64({4'h0, key});
    logic [63:0] low = mix64(block_hash ^ {32'h0, 2'b01, 21'h0, 9'(index)});
    logic [63:0] high = mix64(block_hash ^ {32'h0, 2'b10, 21'h0, 9'(index)});
    return {high, low};
  endfunction

  function automatic logic [15:0] source_app_tag(input logic [59:0] key);
    /* verilator no_inline_task */
    logic [63:0] value = mix64({4'h5, key});
    return value[15:0];
  endfunction

  function automatic logic [15:0] block_guard(input logic [59:0] key);
    /* verilator no_inline_task */
    logic [15:0] crc = 16'h0000;
    for (int index = 0; index < 256; index++)
      crc = crc16_beat(crc, beat_data(key, index));
    return crc;
  endfunction

endpackage
