// ============================================================================
// ical_divider.sv   Iterative signed division, truncated toward zero
// ============================================================================

module ical_divider #(
  parameter int NUMERATOR_WIDTH = 26,
  parameter int DENOMINATOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 17
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_enable,
  input  logic                                start,
  input  logic signed [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic signed [DENOMINATOR_WIDTH-1:0] denominator,
  output logic                                busy,
  output logic signed [QUOTIENT_WIDTH-1:0]    quotient
);

  // One quotient bit a step. The caller guarantees that the magnitude of
  // the quotient is below 2^STEPS, so the remainder starts below the
  // divisor.
  localparam int STEPS = QUOTIENT_WIDTH - 1;
  localparam int COUNT_WIDTH = $clog2(STEPS + 1);

  logic                         datapath_clk;
  logic [NUMERATOR_WIDTH-1:0]   numerator_magnitude;
  logic [DENOMINATOR_WIDTH-1:0] denominator_magnitude;
  logic [DENOMINATOR_WIDTH-1:0] divisor;
  logic [DENOMINATOR_WIDTH-1:0] remainder;
  logic [STEPS-1:0]             bits;
  logic                         negative;
  logic [DENOMINATOR_WIDTH:0]   trial;
  logic [COUNT_WIDTH-1:0]       count;

  ical_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  assign numerator_magnitude = numerator[NUMERATOR_WIDTH-1] ? NUMERATOR_WIDTH'(-numerator) : NUMERATOR_WIDTH'(numerator);
  assign denominator_magnitude = denominator[DENOMINATOR_WIDTH-1] ? DENOMINATOR_WIDTH'(-denominator) : DENOMINATOR_WIDTH'(denominator);
  assign trial = {remainder, bits[STEPS-1]} - {1'b0, divisor};

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= DENOMINATOR_WIDTH'(numerator_magnitude >> STEPS);
      bits <= numerator_magnitude[STEPS-1:0];
      divisor <= denominator_magnitude;
      negative <= numerator[NUMERATOR_WIDTH-1] ^ denominator[DENOMINATOR_WIDTH-1];
    end else if (busy) begin
      if (trial[DENOMINATOR_WIDTH]) begin
        remainder <= {remainder[DENOMINATOR_WIDTH-2:0], bits[STEPS-1]};
        bits <= {bits[STEPS-2:0], 1'b0};
      end else begin
        remainder <= trial[DENOMINATOR_WIDTH-1:0];
        bits <= {bits[STEPS-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        count <= '0;
      end else if (busy) begin
        count <= count + 1'b1;
        if (count == COUNT_WIDTH'(STEPS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign quotient = negative ? -QUOTIENT_WIDTH'(bits) : QUOTIENT_WIDTH'(bits);

endmodule
