// ============================================================================
// ical_cordic.sv   Iterative CORDIC, rotation and vectoring
// ============================================================================

module ical_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic               vectoring,
  input  logic [19:0]        angle,
  input  logic signed [17:0] point_re,
  input  logic signed [17:0] point_im,
  output logic               busy,
  output logic               done,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine,
  output logic [15:0]        phase
);

  localparam logic signed [19:0] X_START = 20'sd39797;
  localparam logic signed [19:0] HALF_TURN = 20'sh80000;

  logic               datapath_clk;
  logic [3:0]         iteration;
  logic               negate;
  logic               mode_vector;
  logic               quadrant;
  logic               point_left;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] arctangent;
  logic               turn_up;
  logic signed [19:0] x_out;
  logic signed [19:0] y_out;

  ical_clock_gate u_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Start values
  // An angle in the left half plane is reflected and the outputs negated.
  assign quadrant = angle[19] ^ angle[18];
  assign point_left = point_re[17];

  // Micro-rotations
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign turn_up = mode_vector ? y[19] : !z[19];

  always_comb begin
    case (iteration)
      4'd0: arctangent = 20'sd131072;
      4'd1: arctangent = 20'sd77376;
      4'd2: arctangent = 20'sd40884;
      4'd3: arctangent = 20'sd20753;
      4'd4: arctangent = 20'sd10417;
      4'd5: arctangent = 20'sd5213;
      4'd6: arctangent = 20'sd2607;
      4'd7: arctangent = 20'sd1304;
      4'd8: arctangent = 20'sd652;
      4'd9: arctangent = 20'sd326;
      4'd10: arctangent = 20'sd163;
      4'd11: arctangent = 20'sd81;
      4'd12: arctangent = 20'sd41;
      4'd13: arctangent = 20'sd20;
      4'd14: arctangent = 20'sd10;
      default: arctangent = 20'sd5;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      mode_vector <= vectoring;
      if (vectoring) begin
        x <= point_left ? -20'(point_re) : 20'(point_re);
        y <= point_left ? -20'(point_im) : 20'(point_im);
        z <= point_left ? HALF_TURN : 20'sd0;
        negate <= 1'b0;
      end else begin
        x <= X_START;
        y <= 20'sd0;
        z <= {angle[19] ^ quadrant, angle[18:0]};
        negate <= quadrant;
      end
    end else if (busy) begin
      if (turn_up) begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - arctangent;
      end else begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + arctangent;
      end
    end
  end

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      iteration <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        iteration <= 4'd0;
      end else if (busy) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Results
  assign x_out = negate ? -x : x;
  assign y_out = negate ? -y : y;
  assign cosine = saturate18(x_out);
  assign sine = saturate18(y_out);
  assign phase = z[19:4];

  function automatic logic signed [17:0] saturate18(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -20'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

endmodule
