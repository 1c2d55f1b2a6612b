// ============================================================================
// ical_tile_gradient.sv   Correlation sums and coefficient steps d_j
// ============================================================================

module ical_tile_gradient
  import ical_pkg::*;
  import ical_tile_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   correlating,
  input  logic                                   corr_start,
  input  logic [ENGINES-1:0][PARTIAL_BITS-1:0]   partial,
  input  logic [ENGINES-1:0]                     partial_valid,
  input  logic [31:0]                            error_re0,
  input  logic [3:0][5:0]                        step_shift,
  output logic [3:0][14:0]                       step,
  output logic                                   done
);

  localparam int G = GRADIENT_BITS;
  localparam int ARRIVAL_BITS = bits_for(ENGINES + 1);

  logic work_clk;

  ical_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (correlating | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // ==========================================================================
  // Group sums
  // ==========================================================================

  // Every engine adds one partial to each G_j. The partials of G_j all
  // arrive before any of G_j+1, so one accumulator serves the three sums.
  logic signed [G-1:0] total;
  logic signed [G-1:0] total_next;
  logic [ARRIVAL_BITS-1:0] arrivals;
  logic [ARRIVAL_BITS-1:0] arrivals_next;
  logic fresh;
  logic group_done;
  logic [1:0] group;

  always_comb begin
    total_next = fresh ? '0 : total;
    arrivals_next = fresh ? '0 : arrivals;
    for (int e = 0; e < ENGINES; e++) begin
      if (partial_valid[e]) begin
        total_next = total_next + G'(signed'(partial[e]));
        arrivals_next = arrivals_next + 1'b1;
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (|partial_valid) begin
      total <= total_next;
      arrivals <= arrivals_next;
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n || corr_start) begin
      fresh <= 1'b1;
      group_done <= 1'b0;
    end else if (|partial_valid) begin
      fresh <= (arrivals_next == ARRIVAL_BITS'(ENGINES));
      group_done <= (arrivals_next == ARRIVAL_BITS'(ENGINES));
    end else begin
      group_done <= 1'b0;
    end
  end

  always_ff @(posedge work_clk) begin
    if (!rst_n || corr_start) begin
      group <= '0;
    end else if (group_done) begin
      group <= group + 1'b1;
    end
  end

  // ==========================================================================
  // Shift, round half to even, saturate to 15 bits
  // ==========================================================================

  logic launch;
  logic [1:0] launch_index;
  logic signed [G-1:0] launch_value;
  logic [5:0] launch_shift;

  // G_0 is Er_p0 itself and enters in the first cycle of the slot.
  always_comb begin
    launch = corr_start | group_done;
    launch_index = corr_start ? 2'd0 : group + 1'b1;
    launch_value = corr_start ? G'(signed'(error_re0)) : total;
    launch_shift = step_shift[launch_index];
  end

  // Sign-extended to 64 bits, every shift up to 63 reads defined bits.
  logic signed [63:0] wide;
  logic [63:0] below;
  logic signed [63:0] shifted;
  logic guard;
  logic sticky;
  logic over_high;
  logic over_low;

  always_comb begin
    wide = 64'(launch_value);
    below = {wide[62:0], 1'b0};
    shifted = wide >>> launch_shift;
    guard = below[launch_shift];
    sticky = (launch_shift > 6'd1) && ((wide & ((64'd1 << (launch_shift - 6'd1)) - 64'd1)) != '0);
    over_high = ~shifted[63] & (|shifted[62:14]);
    over_low = shifted[63] & ~(&shifted[62:14]);
  end

  logic stage_valid;
  logic [1:0] stage_index;
  logic signed [14:0] stage_value;
  logic stage_up;
  logic stage_high;
  logic stage_low;

  always_ff @(posedge work_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch;
    end
    stage_index <= launch_index;
    stage_value <= shifted[14:0];
    stage_up <= guard & (sticky | shifted[0]);
    stage_high <= over_high;
    stage_low <= over_low;
  end

  logic signed [15:0] stage_rounded;
  logic [14:0] step_next;

  // The range flags are those of the quotient rounded toward minus infinity,
  // and stage_value holds its low 15 bits. Below -16384 the step is -16384
  // whether or not it rounds up, since -16385 rounds up to -16384 itself, so
  // stage_low is taken before stage_rounded, which is only meaningful for a
  // quotient that fits; such a quotient can round up past 16383 alone.
  always_comb begin
    stage_rounded = 16'(stage_value) + 16'(stage_up);
    if (stage_high) begin
      step_next = 15'h3fff;
    end else if (stage_low) begin
      step_next = 15'h4000;
    end else if (stage_rounded > 16'sd16383) begin
      step_next = 15'h3fff;
    end else begin
      step_next = stage_rounded[14:0];
    end
  end

  always_ff @(posedge work_clk) begin
    if (stage_valid) begin
      step[stage_index] <= step_next;
    end
  end

  assign done = stage_valid && (stage_index == 2'd3);

endmodule
