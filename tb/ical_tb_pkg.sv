// ============================================================================
// ical_tb_pkg.sv   Testbench arithmetic and packet helpers
// ============================================================================

`timescale 1ns/1ps

package ical_tb_pkg;

  // Case limits
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_COMMITS = 64;
  localparam int MAX_EVENTS = 256;
  localparam int LANES = 8;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_STEP_SHIFT = 16'h0003;
  localparam logic [15:0] REG_TRIM_SHIFT = 16'h0004;
  localparam logic [15:0] REG_TRACK_SHIFT = 16'h0005;
  localparam logic [15:0] REG_MAG_THRESH = 16'h0006;
  localparam logic [15:0] REG_CARRIER = 16'h0008;
  localparam logic [15:0] REG_WINDOW = 16'h0009;
  localparam logic [15:0] REG_ESTIMATE = 16'h000A;
  localparam logic [15:0] REG_PHASE = 16'h000B;
  localparam logic [15:0] REG_COEF = 16'h0010;
  localparam logic [15:0] REG_TRIM = 16'h0030;
  localparam logic [15:0] REG_SNAPSHOT = 16'h1000;

  // Rounding and limiting
  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient = quotient + 1;
    end
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint asr(longint value, int shift);
    return value >>> shift;
  endfunction

  // Sign extension of packed fields
  function automatic longint sext12(logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint sext18(logic [17:0] value);
    return longint'($signed(value));
  endfunction

  // Regressors
  function automatic longint square_term(longint x);
    return rne(x * x, 8);
  endfunction

  function automatic longint cube_term(longint x);
    return rne(square_term(x) * x, 11);
  endfunction

  // Corrector: coefficients c0 to c3 of one lane in bits 18j+17:18j
  function automatic logic [15:0] correct(logic [11:0] sample, logic [71:0] coefs);
    longint x;
    longint acc;
    x = sext12(sample);
    acc = x * (longint'(1) <<< 21);
    acc = acc + sext18(coefs[17:0]) * (longint'(1) <<< 11);
    acc = acc + sext18(coefs[35:18]) * x * 16;
    acc = acc + sext18(coefs[53:36]) * square_term(x);
    acc = acc + sext18(coefs[71:54]) * cube_term(x);
    return 16'(sat(rne(acc, 17), 16));
  endfunction

  // All eight lanes: samples lane p in 12p+11:12p, coefficients in 72p+71:72p
  function automatic logic [127:0] correct_all(logic [95:0] samples, logic [575:0] coefs);
    logic [127:0] result;
    for (int p = 0; p < LANES; p++) begin
      result[16*p +: 16] = correct(samples[12*p +: 12], coefs[72*p +: 72]);
    end
    return result;
  endfunction

  // Low half of a snapshot word: x2 in 31:16, x16 in 15:0
  function automatic logic [31:0] snapshot_low(logic [11:0] sample);
    longint x;
    logic [15:0] x16;
    logic [15:0] x2;
    x = sext12(sample);
    x16 = 16'(x * 16);
    x2 = 16'(square_term(x));
    return {x2, x16};
  endfunction

  // Trim code of an accumulator value
  function automatic logic [5:0] trim_code_of(logic [11:0] accumulator);
    return 6'(asr(sext12(accumulator), 6) + 32);
  endfunction

  // Packet headers
  function automatic logic [31:0] header(logic [1:0] opcode, int count, logic [15:0] address);
    return {opcode, 6'd0, 8'(count - 1), address};
  endfunction

  // Pseudo-random numbers, identical in every simulator
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
