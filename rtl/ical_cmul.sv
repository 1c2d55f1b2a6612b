// ============================================================================
// ical_cmul.sv   Pipelined complex multiplier, 32 by 18 bits
// ============================================================================

module ical_cmul (
  input  logic               clk,
  input  logic               conj,
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  output logic signed [50:0] sum_im,
  output logic signed [31:0] out_re,
  output logic signed [31:0] out_im
);

  logic signed [31:0] a_re_q;
  logic signed [31:0] a_im_q;
  logic signed [17:0] b_re_q;
  logic signed [18:0] b_im_q;
  logic signed [18:0] b_im_signed;
  logic signed [50:0] sum_re;
  logic               up_re;
  logic               up_im;
  logic signed [34:0] round_re;
  logic signed [34:0] round_im;

  // Operands
  // The conjugate negates the imaginary part of b, which needs a 19th bit
  // for -2^17.
  assign b_im_signed = conj ? -19'(b_im) : 19'(b_im);

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im_signed;
  end

  // Products and sums, one tree per component
  always_ff @(posedge clk) begin
    sum_re <= 51'(a_re_q * b_re_q) - 51'(a_im_q * b_im_q);
    sum_im <= 51'(a_re_q * b_im_q) + 51'(a_im_q * b_re_q);
  end

  // Round half to even at bit 16, saturate to 32 bits
  assign up_re = sum_re[15] & (sum_re[16] | (|sum_re[14:0]));
  assign up_im = sum_im[15] & (sum_im[16] | (|sum_im[14:0]));
  assign round_re = sum_re[50:16] + {34'd0, up_re};
  assign round_im = sum_im[50:16] + {34'd0, up_im};

  always_ff @(posedge clk) begin
    out_re <= saturate32(round_re);
    out_im <= saturate32(round_im);
  end

  function automatic logic signed [31:0] saturate32(input logic signed [34:0] value);
    if (value > 35'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (value < -35'sd2147483648) begin
      return 32'sh80000000;
    end
    return value[31:0];
  endfunction

endmodule
