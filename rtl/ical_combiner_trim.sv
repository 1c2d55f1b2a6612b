// ============================================================================
// ical_combiner_trim.sv   Trim steps with zero-sum removal
// ============================================================================

module ical_combiner_trim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               product_valid,
  input  logic signed [50:0] product,
  input  logic [5:0]         trim_shift,
  input  logic               trim_pol,
  input  logic [2:0]         update_count,
  input  logic               trim_hold,
  input  logic               meas_ok,
  input  logic [8*12-1:0]    trim_acc,
  output logic               trim_valid,
  output logic [8*13-1:0]    trim_step,
  output logic               trim_apply,
  output logic               range_hold
);

  logic [5:0]         shift;
  logic signed [52:0] extended;
  logic [12:0]        quotient;
  logic [52:0]        guard_mask;
  logic [52:0]        below_guard;
  logic [52:0]        at_window_top;
  logic               guard;
  logic               sticky;
  logic               fits;
  logic               up;
  logic signed [13:0] window_value;
  logic               window_fits;
  logic               window_sign;
  logic               step_valid;
  logic signed [13:0] turned;
  logic signed [12:0] step_signed;
  logic signed [12:0] chain [8];
  logic [3:0]         received;
  logic               passing;
  logic signed [15:0] total;
  logic signed [12:0] mean;
  logic [2:0]         rest;
  logic [2:0]         lane;
  logic [2:0]         position;
  logic signed [12:0] head_step;
  logic signed [11:0] accumulator;
  logic signed [13:0] candidate;
  logic               candidate_out;
  logic               out_of_range;
  logic               hold_for_range;

  // Round half to even at a variable shift
  // The product is shifted first and then rounded from its guard and sticky
  // bits. Only a 13-bit window of the quotient is kept, with a flag that the
  // quotient fits it, that is that every product bit from the shift plus 12
  // upward equals the sign. Shifts of 52 and more give 0 for every product,
  // so they are cut to 52.
  assign shift = (trim_shift > 6'd52) ? 6'd52 : trim_shift;
  assign extended = 53'(product);
  assign quotient = 13'(extended >>> shift);

  always_comb begin
    for (int k = 0; k < 53; k++) begin
      below_guard[k] = (k + 1) < int'(shift);
      guard_mask[k] = (k + 1) == int'(shift);
      at_window_top[k] = k >= (int'(shift) + 12);
    end
  end

  assign guard = |(extended & guard_mask);
  assign sticky = (extended & below_guard) != 53'd0;
  assign fits = ((extended ^ {53{extended[52]}}) & at_window_top) == 53'd0;
  assign up = guard & (sticky | quotient[0]);

  always_ff @(posedge clk) begin
    window_value <= 14'($signed(quotient)) + {13'd0, up};
    window_fits <= fits;
    window_sign <= extended[52];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= product_valid;
    end
  end

  // Polarity and saturation
  // The polarity negates the difference before rounding. Rounding half to
  // even is symmetric, so the rounded quotient is negated instead.
  assign turned = trim_pol ? -window_value : window_value;

  always_comb begin
    if (!window_fits) begin
      step_signed = (window_sign ^ trim_pol) ? -13'sd2048 : 13'sd2047;
    end else if (turned > 14'sd2047) begin
      step_signed = 13'sd2047;
    end else if (turned < -14'sd2048) begin
      step_signed = -13'sd2048;
    end else begin
      step_signed = turned[12:0];
    end
  end

  // Step chain and eight-lane sum
  // The chain first collects e_p and then, on the removal pass, turns each
  // entry into t_p, so it ends holding the steps in lane order. Odd stages
  // hold the complement, as in the result banks.
  assign mean = total[15:3];
  assign rest = total[2:0];
  assign position = lane - update_count;
  assign head_step = ~chain[7] - mean - 13'(position < rest);
  assign accumulator = trim_acc[12*lane +: 12];
  assign candidate = 14'(accumulator) - 14'(head_step);
  assign candidate_out = (candidate > 14'sd2047) || (candidate < -14'sd2048);
  assign hold_for_range = out_of_range || candidate_out;

  always_ff @(posedge clk) begin
    if (step_valid || passing) begin
      chain[0] <= step_valid ? step_signed : head_step;
      for (int k = 1; k < 8; k++) begin
        chain[k] <= ~chain[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= 4'd0;
      passing <= 1'b0;
      lane <= 3'd0;
      total <= 16'sd0;
      out_of_range <= 1'b0;
      trim_valid <= 1'b0;
      trim_apply <= 1'b0;
      range_hold <= 1'b0;
    end else begin
      trim_valid <= 1'b0;
      if (start) begin
        received <= 4'd0;
        passing <= 1'b0;
        lane <= 3'd0;
        total <= 16'sd0;
        out_of_range <= 1'b0;
        trim_apply <= 1'b0;
        range_hold <= 1'b0;
      end else if (step_valid) begin
        received <= received + 4'd1;
        total <= total + 16'(step_signed);
        passing <= received == 4'd7;
      end else if (passing) begin
        out_of_range <= hold_for_range;
        lane <= lane + 3'd1;
        if (lane == 3'd7) begin
          passing <= 1'b0;
          trim_valid <= 1'b1;
          trim_apply <= !hold_for_range && !trim_hold && meas_ok;
          range_hold <= hold_for_range && !trim_hold && meas_ok;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      trim_step[13*p +: 13] = (p % 2 == 0) ? ~chain[7 - p] : chain[7 - p];
    end
  end

endmodule
