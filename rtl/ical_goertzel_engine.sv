// ============================================================================
// ical_goertzel_engine.sv   Interleaved Goertzel recursions on one multiplier
// ============================================================================

module ical_goertzel_engine
  import ical_pkg::*;
  import ical_tile_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           seq_step_en,
  input  logic                           busy,
  input  logic [2:0]                     issue_kind,
  input  logic [INDEX_BITS-1:0]          issue_index,
  input  logic [1:0]                     issue_part,
  input  logic                           zero_s1,
  input  logic                           zero_s2,
  input  logic                           write_valid,
  input  logic [2:0]                     write_kind,
  input  logic [INDEX_BITS-1:0]          write_index,
  input  logic [1:0]                     write_part,
  input  logic [63:0]                    snap_rdata,
  input  logic [5:0][17:0]               bin_g,
  input  logic [5:0][17:0]               bin_q,
  input  logic [5:0][17:0]               bin_ka,
  input  logic [5:0][17:0]               bin_kb,
  input  logic [5:0][17:0]               bin_kc,
  input  logic [5:0][17:0]               bin_kd,
  input  logic [5:0][31:0]               y_re,
  input  logic [5:0][31:0]               y_im,
  input  logic [5:0][31:0]               error_re,
  input  logic [5:0][31:0]               error_im,
  output logic [31:0]                    result,
  output logic [5:0]                     y_we_re,
  output logic [5:0]                     y_we_im,
  output logic [PARTIAL_BITS-1:0]        partial,
  output logic                           partial_valid
);

  localparam int R = RECURSIONS;
  localparam int Y_LOCAL = y_recursions(INDEX);
  localparam int QUEUE_DEPTH = corr_products(INDEX);

  // A state written at the end of step i + 3 is read R steps after its own
  // read, so the replay taps sit PIPE_STAGES - 1 places short of R and 2R.
  localparam int TAP_S1 = R - PIPE_STAGES + 1;
  localparam int TAP_S2 = 2 * R - PIPE_STAGES + 1;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic pipe_clk;
  logic states_clk;
  logic queue_clk;
  logic rotate;
  logic states_shift;
  logic queue_push;
  logic queue_pop;

  assign rotate = (issue_kind == ISSUE_IM);
  assign states_shift = (seq_step_en & write_valid) | rotate;
  assign queue_push = ((write_kind == ISSUE_RE) | (write_kind == ISSUE_IM)) & (write_index >= INDEX_BITS'(Y_LOCAL));
  assign queue_pop = (issue_kind == ISSUE_CORR) & (issue_index < INDEX_BITS'(QUEUE_DEPTH));

  ical_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (seq_step_en | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  ical_clock_gate u_states_gate (
    .clk         (clk),
    .enable      (states_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (states_clk)
  );

  ical_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_push | queue_pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // ==========================================================================
  // Recursion states and regressor queue
  // ==========================================================================

  logic [2*R:1][31:0] states;
  logic [QUEUE_DEPTH-1:0][17:0] queue;
  logic signed [36:0] rounded;
  logic [17:0] cut;

  always_ff @(posedge states_clk) begin
    states[1] <= rotate ? states[2*R] : rounded[31:0];
    for (int d = 2; d <= 2 * R; d++) begin
      states[d] <= states[d-1];
    end
  end

  always_ff @(posedge queue_clk) begin
    queue[QUEUE_DEPTH-1] <= cut;
    for (int n = 0; n < QUEUE_DEPTH - 1; n++) begin
      queue[n] <= queue[n+1];
    end
  end

  // ==========================================================================
  // Stage 0: operand select
  // ==========================================================================

  logic [17:0] g_sel;
  logic [17:0] q_sel;
  logic [15:0] field;
  logic [31:0] kernel_plain;
  logic [17:0] kernel_coef;
  logic kernel_negate;
  logic [31:0] corr_a;
  logic corr_first;
  logic corr_last;

  // Replay and finish
  always_comb begin
    g_sel = '0;
    q_sel = '0;
    field = '0;
    for (int r = 0; r < R; r++) begin
      if (issue_index == INDEX_BITS'(r)) begin
        g_sel = bin_g[recursion_bin(INDEX, r)];
        q_sel = bin_q[recursion_bin(INDEX, r)];
        case (recursion_signal(INDEX, r))
          0:       field = snap_rdata[63:48];
          1:       field = snap_rdata[15:0];
          2:       field = snap_rdata[31:16];
          default: field = snap_rdata[47:32];
        endcase
      end
    end
  end

  // Leakage of bin 1 into the y bins. Kernel slot s treats y recursion
  // Y_PER_ENGINE - 1 - s, so bin 1 comes last in every engine and its plain
  // result stays in place until all kernel products have read it.
  always_comb begin
    kernel_plain = '0;
    kernel_coef = '0;
    kernel_negate = 1'b1;
    for (int r = 0; r < Y_LOCAL; r++) begin
      if (issue_index == INDEX_BITS'(Y_PER_ENGINE - 1 - r)) begin
        case (issue_part)
          2'd0: begin
            kernel_coef = bin_ka[recursion_bin(INDEX, r)];
          end
          2'd1: begin
            kernel_plain = y_re[recursion_bin(INDEX, r)];
            kernel_coef = bin_kb[recursion_bin(INDEX, r)];
          end
          2'd2: begin
            kernel_coef = bin_kc[recursion_bin(INDEX, r)];
          end
          default: begin
            kernel_plain = y_im[recursion_bin(INDEX, r)];
            if (recursion_bin(INDEX, r) == 1) begin
              kernel_coef = bin_ka[1];
              kernel_negate = 1'b0;
            end else begin
              kernel_coef = bin_kd[recursion_bin(INDEX, r)];
            end
          end
        endcase
      end
    end
  end

  // Correlation, regressor recursions in queue order, re then im
  function automatic logic group_start(input int t);
    int r;
    r = Y_LOCAL + t / 2;
    return (t % 2 == 0) && (recursion_signal(INDEX, r) != recursion_signal(INDEX, r - 1));
  endfunction

  function automatic logic group_end(input int t);
    int r;
    r = Y_LOCAL + t / 2;
    return (t % 2 == 1) && (recursion_signal(INDEX, r) != recursion_signal(INDEX, r + 1));
  endfunction

  always_comb begin
    corr_a = '0;
    corr_first = 1'b0;
    corr_last = 1'b0;
    for (int t = 0; t < QUEUE_DEPTH; t++) begin
      if (issue_index == INDEX_BITS'(t)) begin
        if (t % 2 == 1) begin
          corr_a = error_im[recursion_bin(INDEX, Y_LOCAL + t / 2)];
        end else begin
          corr_a = error_re[recursion_bin(INDEX, Y_LOCAL + t / 2)];
        end
        corr_first = group_start(t);
        corr_last = group_end(t);
      end
    end
  end

  logic [31:0] a_next;
  logic [17:0] b_base;
  logic b_negate;
  logic b_double;
  logic [31:0] c_next;
  logic [15:0] v_next;
  logic c_subtract;
  logic acc_next;
  logic last_next;
  logic signed [18:0] b_next;

  // The addend joins the rounded products: v - s2 in the replay, s1 for re
  // and the plain y result in the kernel. It is formed in stage 1, because
  // the replayed word arrives late in the cycle.
  always_comb begin
    a_next = '0;
    b_base = '0;
    b_negate = 1'b0;
    b_double = 1'b0;
    c_next = '0;
    v_next = '0;
    c_subtract = 1'b0;
    acc_next = 1'b0;
    last_next = 1'b0;
    case (issue_kind)
      ISSUE_STEP: begin
        a_next = zero_s1 ? '0 : states[TAP_S1];
        b_base = g_sel;
        b_double = 1'b1;
        c_next = zero_s2 ? '0 : states[TAP_S2];
        v_next = field;
        c_subtract = 1'b1;
      end
      ISSUE_RE: begin
        a_next = states[2*R];
        b_base = g_sel;
        b_negate = 1'b1;
        c_next = states[R];
      end
      ISSUE_IM: begin
        a_next = states[2*R];
        b_base = q_sel;
      end
      ISSUE_KERNEL: begin
        a_next = issue_part[0] ? y_im[1] : y_re[1];
        b_base = kernel_coef;
        b_negate = kernel_negate;
        c_next = kernel_plain;
        acc_next = issue_part[0];
      end
      ISSUE_CORR: begin
        a_next = corr_a;
        b_base = queue[0];
        acc_next = ~corr_first;
        last_next = corr_last;
      end
      default: begin
      end
    endcase
  end

  // The replay doubles g so that every mode rounds at bit 16.
  always_comb begin
    if (b_negate) begin
      b_next = -19'(signed'(b_base));
    end else if (b_double) begin
      b_next = {b_base, 1'b0};
    end else begin
      b_next = 19'(signed'(b_base));
    end
  end

  logic signed [31:0] a_0;
  logic signed [18:0] b_0;
  logic signed [31:0] c_0;
  logic signed [15:0] v_0;
  logic c_subtract_0;
  logic acc_0;
  logic last_0;

  always_ff @(posedge pipe_clk) begin
    a_0 <= a_next;
    b_0 <= b_next;
    c_0 <= c_next;
    v_0 <= v_next;
    c_subtract_0 <= c_subtract;
    acc_0 <= acc_next;
    last_0 <= last_next;
  end

  // ==========================================================================
  // Stage 1: half products and addend
  // ==========================================================================

  logic signed [41:0] product_high;
  logic signed [40:0] product_low;
  logic signed [32:0] addend_1;
  logic acc_1;
  logic last_1;

  always_ff @(posedge pipe_clk) begin
    product_high <= a_0 * signed'(b_0[18:9]);
    product_low <= a_0 * signed'({1'b0, b_0[8:0]});
    addend_1 <= 33'(v_0) + (33'(c_0) ^ {33{c_subtract_0}}) + 33'(c_subtract_0);
    acc_1 <= acc_0;
    last_1 <= last_0;
  end

  // ==========================================================================
  // Stage 2: sum and accumulate
  // ==========================================================================

  // The addend enters the sum at bit 16, and only its parity is kept for
  // the rounding.
  logic signed [PARTIAL_BITS-1:0] sum;
  logic addend_odd;
  logic last_2;

  always_ff @(posedge pipe_clk) begin
    sum <= (PARTIAL_BITS'(product_high) <<< 9)
         + PARTIAL_BITS'(product_low)
         + (PARTIAL_BITS'(addend_1) <<< 16)
         + (acc_1 ? sum : '0);
    addend_odd <= addend_1[0] ^ (acc_1 & addend_odd);
    last_2 <= last_1;
  end

  assign partial = sum;
  assign partial_valid = last_2;

  // ==========================================================================
  // Stage 3: round half to even at bit 16
  // ==========================================================================

  // Only the products may be rounded, because an odd addend would turn a
  // tie the other way. The parity of the rounded products is therefore bit
  // 16 of the sum xor that of the addend.
  logic round_up;
  logic signed [36:0] total;

  assign round_up = sum[15] & ((sum[16] ^ addend_odd) | (|sum[14:0]));
  assign rounded = 37'(signed'(sum[PARTIAL_BITS-1:16])) + 37'(round_up);

  always_ff @(posedge pipe_clk) begin
    total <= rounded;
  end

  always_comb begin
    if (total > 37'sh0_7fff_ffff) begin
      result = 32'h7fff_ffff;
    end else if (total < -37'sh0_8000_0000) begin
      result = 32'h8000_0000;
    end else begin
      result = total[31:0];
    end
  end

  // ==========================================================================
  // Result write-back
  // ==========================================================================

  // The regressor cut is taken from the unsaturated sum. Beyond the 32-bit
  // range it saturates to the same 18-bit limit as the saturated result.
  logic signed [28:0] cut_shifted;
  logic cut_up;
  logic signed [29:0] cut_rounded;

  assign cut_shifted = total[36:8];
  assign cut_up = total[7] & (total[8] | (|total[6:0]));
  assign cut_rounded = 30'(cut_shifted) + 30'(cut_up);

  always_comb begin
    if (cut_rounded > 30'sd131071) begin
      cut = 18'h1ffff;
    end else if (cut_rounded < -30'sd131072) begin
      cut = 18'h20000;
    end else begin
      cut = cut_rounded[17:0];
    end
  end

  always_comb begin
    y_we_re = '0;
    y_we_im = '0;
    for (int r = 0; r < Y_LOCAL; r++) begin
      if (write_kind == ISSUE_RE && write_index == INDEX_BITS'(r)) begin
        y_we_re[recursion_bin(INDEX, r)] = 1'b1;
      end
      if (write_kind == ISSUE_IM && write_index == INDEX_BITS'(r)) begin
        y_we_im[recursion_bin(INDEX, r)] = 1'b1;
      end
      if (write_kind == ISSUE_KERNEL && write_index == INDEX_BITS'(Y_PER_ENGINE - 1 - r)) begin
        if (write_part == 2'd1) begin
          y_we_re[recursion_bin(INDEX, r)] = 1'b1;
        end
        if (write_part == 2'd3) begin
          y_we_im[recursion_bin(INDEX, r)] = 1'b1;
        end
      end
    end
  end

endmodule
