// ============================================================================
// ical_corrector.sv   Cubic sample corrector, ten stages
// ============================================================================

module ical_corrector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [11:0]        smp_x,
  input  logic               smp_valid,
  input  logic signed [17:0] coef_c0,
  input  logic signed [17:0] coef_c1,
  input  logic signed [17:0] coef_c2,
  input  logic signed [17:0] coef_c3,
  output logic [15:0]        cor_y,
  output logic               cor_valid,
  output logic [63:0]        snap_wdata
);

  import ical_pkg::CORRECTOR_STAGES;

  localparam int ARITHMETIC_STAGES = 5;
  localparam int SNAP_STAGES = CORRECTOR_STAGES - ARITHMETIC_STAGES;

  // --------------------------------------------------------------------------
  // Valid pipeline and stage clocks
  // --------------------------------------------------------------------------

  logic [CORRECTOR_STAGES:1] valid;
  logic [CORRECTOR_STAGES:1] stage_enable;
  logic [CORRECTOR_STAGES:1] stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[CORRECTOR_STAGES-1:1], smp_valid};
    end
  end

  assign stage_enable = {valid[CORRECTOR_STAGES-1:1], smp_valid} | {CORRECTOR_STAGES{~rst_n}};

  for (genvar stage = 1; stage <= CORRECTOR_STAGES; stage++) begin : g_gate
    ical_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  assign cor_valid = valid[CORRECTOR_STAGES];

  // --------------------------------------------------------------------------
  // Stage 1: sample
  // --------------------------------------------------------------------------

  logic signed [11:0] x_s1;

  always_ff @(posedge stage_clk[1]) begin
    if (!rst_n) begin
      x_s1 <= '0;
    end else begin
      x_s1 <= smp_x;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: x2, coefficients
  // --------------------------------------------------------------------------

  // The coefficients are taken while the sample is in stage 1, so a commit
  // switches all four terms on the sample that was on smp_x in the commit cycle.

  logic [14:0]        x2;
  logic signed [11:0] x_s2;
  logic [14:0]        x2_s2;
  logic signed [17:0] c0_s2;
  logic signed [17:0] c1_s2;
  logic signed [17:0] c2_s2;
  logic signed [17:0] c3_s2;

  // rne(x * x, 8) with the half added in the product tree. No code squares to
  // an odd multiple of 128, so there is no tie to break.
  assign x2 = 15'((x_s1 * x_s1 + 23'sd128) >> 8);

  always_ff @(posedge stage_clk[2]) begin
    if (!rst_n) begin
      x_s2 <= '0;
      x2_s2 <= '0;
      c0_s2 <= '0;
      c1_s2 <= '0;
      c2_s2 <= '0;
      c3_s2 <= '0;
    end else begin
      x_s2 <= x_s1;
      x2_s2 <= x2;
      c0_s2 <= coef_c0;
      c1_s2 <= coef_c1;
      c2_s2 <= coef_c2;
      c3_s2 <= coef_c3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: cube product, constant and linear terms
  // --------------------------------------------------------------------------

  logic signed [25:0] cube;
  logic signed [29:0] c1_product;
  logic signed [30:0] sample_term;
  logic signed [30:0] c0_term;
  logic signed [30:0] linear;
  logic signed [11:0] x_s3;
  logic [14:0]        x2_s3;
  logic signed [25:0] cube_s3;
  logic signed [30:0] linear_s3;
  logic signed [17:0] c2_s3;
  logic signed [17:0] c3_s3;

  assign cube = signed'({1'b0, x2_s2}) * x_s2;

  // (x * 2^21 + c0 * 2^11 + c1 * x * 2^4) / 2^4
  assign c1_product = c1_s2 * x_s2;
  assign sample_term = 31'(x_s2) <<< 17;
  assign c0_term = 31'(c0_s2) <<< 7;
  assign linear = sample_term + c0_term + c1_product;

  always_ff @(posedge stage_clk[3]) begin
    if (!rst_n) begin
      x_s3 <= '0;
      x2_s3 <= '0;
      cube_s3 <= '0;
      linear_s3 <= '0;
      c2_s3 <= '0;
      c3_s3 <= '0;
    end else begin
      x_s3 <= x_s2;
      x2_s3 <= x2_s2;
      cube_s3 <= cube;
      linear_s3 <= linear;
      c2_s3 <= c2_s2;
      c3_s3 <= c3_s2;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: x3, quadratic term
  // --------------------------------------------------------------------------

  logic               cube_round_up;
  logic signed [14:0] cube_high;
  logic signed [15:0] x3;
  logic signed [34:0] linear_term;
  logic signed [33:0] c2_product;
  logic signed [34:0] quadratic;
  logic signed [11:0] x_s4;
  logic [14:0]        x2_s4;
  logic signed [15:0] x3_s4;
  logic signed [34:0] quadratic_s4;
  logic signed [17:0] c3_s4;

  // rne(cube, 11)
  assign cube_round_up = cube_s3[10] & ((|cube_s3[9:0]) | cube_s3[11]);
  assign cube_high = cube_s3[25:11];
  assign x3 = 16'(cube_high) + 16'(cube_round_up);

  assign c2_product = c2_s3 * signed'({1'b0, x2_s3});
  assign linear_term = 35'(linear_s3) <<< 4;
  assign quadratic = linear_term + c2_product;

  always_ff @(posedge stage_clk[4]) begin
    if (!rst_n) begin
      x_s4 <= '0;
      x2_s4 <= '0;
      x3_s4 <= '0;
      quadratic_s4 <= '0;
      c3_s4 <= '0;
    end else begin
      x_s4 <= x_s3;
      x2_s4 <= x2_s3;
      x3_s4 <= x3;
      quadratic_s4 <= quadratic;
      c3_s4 <= c3_s3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: accumulator
  // --------------------------------------------------------------------------

  // Only bits 34:16 of the sum and the OR of bits 15:0 are kept, which is all
  // that rne(acc, 17) reads.

  logic signed [33:0] c3_product;
  logic signed [34:0] acc;
  logic signed [11:0] x_s5;
  logic [14:0]        x2_s5;
  logic signed [15:0] x3_s5;
  logic signed [18:0] acc_high_s5;
  logic               acc_sticky_s5;

  assign c3_product = c3_s4 * x3_s4;
  assign acc = quadratic_s4 + c3_product;

  always_ff @(posedge stage_clk[5]) begin
    if (!rst_n) begin
      x_s5 <= '0;
      x2_s5 <= '0;
      x3_s5 <= '0;
      acc_high_s5 <= '0;
      acc_sticky_s5 <= 1'b0;
    end else begin
      x_s5 <= x_s4;
      x2_s5 <= x2_s4;
      x3_s5 <= x3_s4;
      acc_high_s5 <= acc[34:16];
      acc_sticky_s5 <= |acc[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Rounding and saturation into stage 6
  // --------------------------------------------------------------------------

  logic               round_up;
  logic signed [17:0] y_rounded;
  logic               y_in_range;
  logic [15:0]        y;

  // sat(rne(acc, 17), 16)
  assign round_up = acc_high_s5[0] & (acc_sticky_s5 | acc_high_s5[1]);
  assign y_rounded = acc_high_s5[18:1] + 18'(round_up);
  assign y_in_range = (y_rounded[17:15] == 3'b000) | (y_rounded[17:15] == 3'b111);
  assign y = y_in_range ? y_rounded[15:0] : {y_rounded[17], {15{~y_rounded[17]}}};

  // --------------------------------------------------------------------------
  // Stages 6 to 10: snapshot word
  // --------------------------------------------------------------------------

  ical_snap_format #(
    .STAGES (SNAP_STAGES)
  ) u_snap_format (
    .stage_clk  (stage_clk[CORRECTOR_STAGES:ARITHMETIC_STAGES+1]),
    .rst_n      (rst_n),
    .y          (y),
    .x3         (x3_s5),
    .x2         (x2_s5),
    .x          (x_s5),
    .snap_wdata (snap_wdata)
  );

  assign cor_y = snap_wdata[63:48];

endmodule
