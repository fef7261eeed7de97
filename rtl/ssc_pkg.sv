// Finfoot-SSC constants

package ssc_pkg;

  // Line patterns
  localparam logic [63:0] LOCK_IDLE_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] PREAMBLE_WORD  = 64'h0F21_DDB6_6CAD_4A26;
  localparam logic [31:0] BEACON_SYNC    = 32'hB5C3_A6F1;

  // Slot grid
  localparam int SLOT_CYCLES      = 256;
  localparam int CALENDAR_SLOTS   = 64;
  localparam int GRID_STEP_CYCLE  = 247;
  localparam int TX_START_CYCLE   = 248;

  // Register defaults
  localparam logic [7:0] DEFAULT_GUARD       = 8'd16;
  localparam logic [7:0] DEFAULT_LOCK_IDLE   = 8'd4;
  localparam logic [3:0] DEFAULT_PREAMBLE    = 4'd1;
  localparam logic [7:0] DEFAULT_PAYLOAD_MAX = 8'd227;
  localparam logic [4:0] DEFAULT_KP          = 5'd1;
  localparam logic [4:0] DEFAULT_KI          = 5'd6;
  localparam logic [7:0] DEFAULT_CLAMP       = 8'd4;
  localparam logic [7:0] DEFAULT_LOCK_ENTER  = 8'd2;
  localparam logic [7:0] DEFAULT_LOCK_EXIT   = 8'd32;
  localparam logic [3:0] DEFAULT_LOCK_COUNT  = 4'd4;

  // Register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0004;
  localparam logic [15:0] ADDR_FRAME         = 16'h0008;
  localparam logic [15:0] ADDR_SERVO         = 16'h000C;
  localparam logic [15:0] ADDR_LOCK          = 16'h0010;
  localparam logic [15:0] ADDR_LATENCY_COMP  = 16'h0014;
  localparam logic [15:0] ADDR_STATUS        = 16'h0018;
  localparam logic [15:0] ADDR_BEACON_ERRORS = 16'h001C;
  localparam logic [15:0] ADDR_SERVO_ERROR   = 16'h0020;
  localparam logic [15:0] ADDR_LANE_BASE     = 16'h0040;
  localparam logic [15:0] ADDR_CALENDAR_BASE = 16'h1000;
  localparam logic [15:0] ADDR_TABLE_BASE    = 16'h8000;

  localparam logic [15:0] ID_UPPER = 16'h55C5;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // CRC-32 of IEEE 802.3 over one word, bit 0 first, without the final inversion
  function automatic logic [31:0] crc32_advance(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return crc;
  endfunction

  // CRC-16/CCITT-FALSE over one beacon word, most significant bit first
  function automatic logic [15:0] crc16_advance(input logic [15:0] state, input logic [31:0] data, input int bits);
    logic [15:0] crc;
    logic        feedback;
    crc = state;
    for (int i = 31; i >= 32 - bits; i--) begin
      feedback = crc[15] ^ data[i];
      crc = crc << 1;
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

endpackage
