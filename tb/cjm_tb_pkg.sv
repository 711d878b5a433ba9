`timescale 1ns/1ps

package cjm_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN     = 16'h0004;
  localparam logic [15:0] ADDR_TIE_CFG     = 16'h0008;
  localparam logic [15:0] ADDR_HIST_CFG    = 16'h000C;
  localparam logic [15:0] ADDR_HIST_EN     = 16'h0010;
  localparam logic [15:0] ADDR_HIST_CLEAR  = 16'h0014;
  localparam logic [15:0] ADDR_FAULT       = 16'h0018;
  localparam logic [15:0] ADDR_ALARM_EN    = 16'h001C;
  localparam logic [15:0] ADDR_LANE_STATUS = 16'h0020;
  localparam logic [15:0] ADDR_CM_THRESH   = 16'h0024;
  localparam logic [15:0] ADDR_SNAP_COUNT  = 16'h0028;
  localparam logic [15:0] ADDR_ALARM_MASK  = 16'h002C;
  localparam logic [15:0] ADDR_CAP_CTRL    = 16'h0030;
  localparam logic [15:0] ADDR_CAP_STATUS  = 16'h0034;
  localparam logic [15:0] ADDR_FFT_CTRL    = 16'h0040;
  localparam logic [15:0] ADDR_FFT_STATUS  = 16'h0044;
  localparam logic [15:0] ADDR_FFT_CYCLES  = 16'h0048;
  localparam logic [15:0] ADDR_PEAK        = 16'h0080;
  localparam logic [15:0] ADDR_HIST_UNDER  = 16'h0100;
  localparam logic [15:0] ADDR_WINDOW      = 16'h1000;
  localparam logic [15:0] ADDR_TWIDDLE     = 16'h1400;
  localparam logic [15:0] ADDR_HIST_READ   = 16'h2000;
  localparam logic [15:0] ADDR_HIST_RDCLR  = 16'h6000;
  localparam logic [15:0] ADDR_CAPTURE     = 16'hA000;
  localparam logic [15:0] ADDR_SPECTRUM    = 16'hE000;

  localparam logic [31:0] ID_VALUE = 32'h434A_0002;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // INTEGER HELPERS
  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int sign_extend(longint value, int bits);
    longint masked;
    masked = value & ((64'sd1 <<< bits) - 1);
    if (masked >= (64'sd1 <<< (bits - 1))) masked = masked - (64'sd1 <<< bits);
    return int'(masked);
  endfunction

  // Floor division by a power of two (arithmetic shift right).
  function automatic longint shift_floor(longint value, int shift);
    return value >>> shift;
  endfunction

  // HISTOGRAM BINNING
  function automatic int hist_bin(int tie, int offset, int shift);
    longint x;
    longint y;
    x = longint'(tie) - longint'(sign_extend(offset, 16));
    x = sign_extend(x, 17);
    y = (x >>> shift) + 256;
    if (y < 0) return -1;
    if (y > 511) return 512;
    return int'(y);
  endfunction

  function automatic int clamp_bin(int bin);
    if (bin < 0) return 0;
    if (bin > 511) return 511;
    return bin;
  endfunction

  // COMMON MODE
  function automatic int cm_value(longint sum, int count);
    longint k;
    case (count)
      1: k = 32768;
      2: k = 16384;
      3: k = 10923;
      default: k = 8192;
    endcase
    return sign_extend((sign_extend(sum, 18) * k) >>> 15, 16);
  endfunction

  function automatic int bitrev10(int k);
    int r;
    r = 0;
    for (int b = 0; b < 10; b++) r = r | (((k >> b) & 1) << (9 - b));
    return r;
  endfunction

endpackage
