// ============================================================================
// ical_tracker_kernel.sv   Serial kernel product, rounded to Q2.16
// ============================================================================

module ical_tracker_kernel (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic signed [17:0] multiplicand,
  input  logic signed [16:0] multiplier,
  output logic               done,
  output logic signed [17:0] product
);

  // Shift-and-add over the 17 multiplier bits, the last one with negative
  // weight, then one cycle to round and saturate.
  logic               datapath_clk;
  logic               busy;
  logic [4:0]         count;
  logic signed [17:0] factor;
  logic signed [19:0] high;
  logic [16:0]        low;
  logic signed [19:0] addend;
  logic signed [19:0] partial;
  logic signed [20:0] shifted;
  logic               up;
  logic signed [20:0] rounded;

  ical_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  assign addend = low[0] ? 20'(factor) : 20'sd0;
  assign partial = (count == 5'd16) ? high - addend : high + addend;

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      factor <= multiplicand;
      high <= 20'sd0;
      low <= multiplier;
    end else if (busy && (count != 5'd17)) begin
      high <= partial >>> 1;
      low <= {partial[0], low[16:1]};
    end
  end

  // The product is {high, low}; round it at bit 16.
  assign shifted = {high, low[16]};
  assign up = low[15] & (low[16] | (|low[14:0]));
  assign rounded = shifted + {20'd0, up};

  always_ff @(posedge datapath_clk) begin
    if (busy && (count == 5'd17)) begin
      product <= saturate18(rounded);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 5'd0;
      end else if (busy) begin
        count <= count + 5'd1;
        if (count == 5'd17) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  function automatic logic signed [17:0] saturate18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -21'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

endmodule
