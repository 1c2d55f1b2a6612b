// ============================================================================
// ical_tracker.sv   Carrier tracker, bin set and twiddles
// ============================================================================

module ical_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               init,
  output logic               ready,
  input  logic               commit,
  input  logic               capture_start,
  input  logic               meas_valid,
  input  logic signed [17:0] meas_mr,
  input  logic signed [17:0] meas_mi,
  input  logic               meas_ok,
  input  logic               track_hold,
  input  logic [31:0]        carrier_prog,
  input  logic               carrier_we,
  input  logic [31:0]        window,
  input  logic [4:0]         track_shift,
  output logic               bin_we,
  output logic [4:0]         bin_addr,
  output logic [17:0]        bin_data,
  input  logic [5:0]         tw_addr,
  output logic [35:0]        tw_data,
  output logic [31:0]        estimate,
  output logic [15:0]        phase,
  output logic               phase_valid,
  output logic               lock
);

  typedef enum logic [4:0] {
    IDLE,
    TWIDDLE_CHECK,
    TWIDDLE_WAIT,
    BIN_FIRST,
    HARMONIC,
    HARMONIC_WAIT,
    HARMONIC_SINE,
    ADVANCE,
    WIDE,
    WIDE_WAIT,
    HALF_WAIT,
    KERNEL_WAIT,
    REAL_WAIT,
    IMAGINARY_WAIT,
    WORDS_FIRST,
    WORDS_SECOND,
    VECTOR_WAIT
  } state_t;

  localparam int LOW_WORDS = 22;
  localparam int HIGH_WORDS = 8;
  localparam logic [63:0] NEEDED = needed_table();
  localparam logic signed [17:0] ONE = 18'sd65536;
  localparam logic signed [17:0] KERNEL_LIMIT = 18'sd1024;

  state_t             state;
  logic               init_job;
  logic               meas_seen;
  logic               commit_taken;
  logic               job_done;
  logic               vector_pending;
  logic [5:0]         product;
  logic [2:0]         term;
  logic               datapath_clk;
  logic [31:0]        set_frequency;
  logic [32:0]        angle_base;
  logic [31:0]        half_angle;
  logic               advance;
  logic [31:0]        minuend;
  logic [31:0]        subtrahend;
  logic [19:0]        angle;

  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic signed [17:0] cosine;
  logic signed [17:0] sine;
  logic [15:0]        phase_measured;
  logic               phase_done;

  logic signed [17:0] wide_sine;
  logic               divider_start;
  logic               divider_busy;
  logic signed [16:0] quotient;
  logic               kernel_zero;
  logic               kernel_start;
  logic               kernel_done;
  logic signed [17:0] kernel_factor;
  logic signed [17:0] kernel_product;
  logic               term_re_shift;
  logic               term_im_shift;
  logic               term_re_clk;
  logic               term_im_clk;
  logic signed [17:0] term_re [3];
  logic signed [17:0] term_im [3];
  logic signed [17:0] direct_re;
  logic signed [17:0] direct_im;
  logic signed [17:0] word_a;
  logic signed [17:0] word_b;
  logic signed [17:0] word_c;
  logic signed [17:0] word_d;

  logic               low_clk;
  logic               high_clk;
  logic               low_shift;
  logic               high_shift;
  logic               low_rotate;
  logic               high_rotate;
  logic [17:0]        low_in;
  logic [17:0]        high_in;
  logic [17:0]        low_word [LOW_WORDS];
  logic [17:0]        high_word [HIGH_WORDS];
  logic [17:0]        low_oldest;
  logic [17:0]        high_oldest;
  logic               store_shift;
  logic               broadcast_start;

  // ==========================================================================
  // Job sequencer
  // ==========================================================================

  // Only commits that follow a combine, that is loop commits and host commits
  // that replace a loop commit, move the bin sets. A host commit while the
  // loop is stopped leaves the tracker alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_seen <= 1'b0;
    end else if (init || commit) begin
      meas_seen <= 1'b0;
    end else if (meas_valid) begin
      meas_seen <= 1'b1;
    end
  end

  // After init or a commit the twiddles of the set that becomes active are
  // computed into the store, and then the bin words of the next set from the
  // current estimate. The combiner reads the twiddles only in its combine
  // slot, long after both jobs end, so the store needs no second copy.
  //
  // Bin words are built from six window terms kappa_1 to kappa_6. Step n
  // computes (g, q) of bin n - 1, then kappa_n, and then the kernel words of
  // bin n - 1, which take kappa_(n-2) and kappa_n.
  assign commit_taken = commit && ready && meas_seen;
  assign job_done = (state == WORDS_SECOND) && (term == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      init_job <= 1'b0;
      vector_pending <= 1'b0;
      product <= 6'd1;
      term <= 3'd1;
      kernel_zero <= 1'b0;
    end else if (init || commit_taken) begin
      state <= TWIDDLE_CHECK;
      init_job <= init;
      vector_pending <= 1'b0;
      product <= 6'd1;
    end else begin
      if (meas_valid) begin
        vector_pending <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (vector_pending) begin
            state <= VECTOR_WAIT;
            vector_pending <= meas_valid;
          end
        end
        TWIDDLE_CHECK: begin
          if (NEEDED[product]) begin
            state <= TWIDDLE_WAIT;
          end else begin
            product <= product + 6'd1;
          end
        end
        TWIDDLE_WAIT: begin
          if (cordic_done) begin
            product <= product + 6'd1;
            state <= (product == 6'd35) ? BIN_FIRST : TWIDDLE_CHECK;
          end
        end
        BIN_FIRST: begin
          state <= ADVANCE;
          term <= 3'd1;
        end
        HARMONIC: state <= HARMONIC_WAIT;
        HARMONIC_WAIT: begin
          if (cordic_done) begin
            state <= HARMONIC_SINE;
          end
        end
        HARMONIC_SINE: state <= ADVANCE;
        ADVANCE: state <= WIDE;
        WIDE: state <= WIDE_WAIT;
        WIDE_WAIT: begin
          if (cordic_done) begin
            state <= HALF_WAIT;
          end
        end
        HALF_WAIT: begin
          if (cordic_done) begin
            state <= KERNEL_WAIT;
            kernel_zero <= (sine < KERNEL_LIMIT) && (sine > -KERNEL_LIMIT);
          end
        end
        KERNEL_WAIT: begin
          if (!cordic_busy && !divider_busy) begin
            state <= REAL_WAIT;
          end
        end
        REAL_WAIT: begin
          if (kernel_done) begin
            state <= IMAGINARY_WAIT;
          end
        end
        IMAGINARY_WAIT: begin
          if (kernel_done) begin
            state <= WORDS_FIRST;
          end
        end
        WORDS_FIRST: state <= WORDS_SECOND;
        WORDS_SECOND: begin
          state <= (term == 3'd6) ? IDLE : HARMONIC;
          term <= term + 3'd1;
        end
        VECTOR_WAIT: begin
          if (cordic_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Angles
  // ==========================================================================

  // For twiddles the base is k F and the angle -k F. For the bin words it is
  // n a_1 mod 2^33 with a_1 = 8 F: the harmonic takes the base before the
  // advance, and the window term its half h with 256 h and 255 h.
  ical_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      ((state != IDLE) || init || commit_taken || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  assign advance = ((state == TWIDDLE_CHECK) && !NEEDED[product])
                || ((state == TWIDDLE_WAIT) && cordic_done)
                || (state == ADVANCE);

  always_ff @(posedge datapath_clk) begin
    if (init) begin
      set_frequency <= carrier_prog;
      angle_base <= {1'b0, carrier_prog};
    end else if (commit_taken) begin
      angle_base <= {1'b0, set_frequency};
    end else if (state == BIN_FIRST) begin
      set_frequency <= estimate;
      angle_base <= 33'd0;
    end else if (advance) begin
      angle_base <= angle_base + ((state == ADVANCE) ? {1'b0, set_frequency[28:0], 3'd0} : {1'b0, set_frequency});
    end
  end

  assign half_angle = angle_base[32:1];

  always_comb begin
    minuend = 32'd0;
    subtrahend = 32'd0;
    case (state)
      TWIDDLE_CHECK: subtrahend = angle_base[31:0];
      HARMONIC: minuend = angle_base[31:0];
      WIDE: minuend = half_angle << 8;
      WIDE_WAIT: minuend = half_angle;
      HALF_WAIT: begin
        minuend = half_angle << 8;
        subtrahend = half_angle;
      end
      default: begin
      end
    endcase
  end

  assign angle = 20'((minuend - subtrahend) >> 12);

  // ==========================================================================
  // CORDIC, divider and kernel products
  // ==========================================================================

  // A run starts in the cycle that its angle is on the bus. The run for h
  // starts as the one for 256 h ends, and the run for 255 h as the one for h
  // ends, together with the division that takes the sines of both.
  always_comb begin
    cordic_start = 1'b0;
    if (!(init || commit_taken)) begin
      case (state)
        IDLE: cordic_start = vector_pending;
        TWIDDLE_CHECK: cordic_start = NEEDED[product];
        HARMONIC: cordic_start = 1'b1;
        WIDE: cordic_start = 1'b1;
        WIDE_WAIT: cordic_start = cordic_done;
        HALF_WAIT: cordic_start = cordic_done;
        default: cordic_start = 1'b0;
      endcase
    end
  end

  ical_cordic u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (cordic_start),
    .vectoring   (state == IDLE),
    .angle       (angle),
    .point_re    (meas_mr),
    .point_im    (meas_mi),
    .busy        (cordic_busy),
    .done        (cordic_done),
    .cosine      (cosine),
    .sine        (sine),
    .phase       (phase_measured)
  );

  always_ff @(posedge datapath_clk) begin
    if ((state == WIDE_WAIT) && cordic_done) begin
      wide_sine <= sine;
    end
  end

  assign divider_start = (state == HALF_WAIT) && cordic_done;

  ical_divider #(
    .NUMERATOR_WIDTH   (26),
    .DENOMINATOR_WIDTH (18),
    .QUOTIENT_WIDTH    (17)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (divider_start),
    .numerator   ({wide_sine, 8'd0}),
    .denominator (sine),
    .busy        (divider_busy),
    .quotient    (quotient)
  );

  assign kernel_start = ((state == KERNEL_WAIT) && !cordic_busy && !divider_busy)
                     || ((state == REAL_WAIT) && kernel_done);
  assign kernel_factor = (state == KERNEL_WAIT) ? cosine : sine;

  ical_tracker_kernel u_kernel (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (kernel_start),
    .multiplicand (kernel_factor),
    .multiplier   (kernel_zero ? 17'sd0 : quotient),
    .done         (kernel_done),
    .product      (kernel_product)
  );

  // Window terms kappa_n, kappa_(n-1) and kappa_(n-2)
  // The middle stage holds the complement, so that both ends read true.
  assign term_re_shift = (state == REAL_WAIT) && kernel_done;
  assign term_im_shift = (state == IMAGINARY_WAIT) && kernel_done;

  ical_clock_gate u_term_re_gate (
    .clk         (clk),
    .enable      (term_re_shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (term_re_clk)
  );

  ical_clock_gate u_term_im_gate (
    .clk         (clk),
    .enable      (term_im_shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (term_im_clk)
  );

  always_ff @(posedge term_re_clk) begin
    term_re[0] <= kernel_product;
    term_re[1] <= ~term_re[0];
    term_re[2] <= ~term_re[1];
  end

  always_ff @(posedge term_im_clk) begin
    term_im[0] <= kernel_product;
    term_im[1] <= ~term_im[0];
    term_im[2] <= ~term_im[1];
  end

  // Carrier leakage of bin n - 1: conj(kappa_1) into bin 0, none into bin 1,
  // kappa_(n-2) into the others. The conjugate's leakage is kappa_n.
  always_comb begin
    direct_re = term_re[2];
    direct_im = term_im[2];
    if (term == 3'd1) begin
      direct_re = term_re[0];
      direct_im = -term_im[0];
    end else if (term == 3'd2) begin
      direct_re = 18'sd0;
      direct_im = 18'sd0;
    end
  end

  assign word_a = direct_re + term_re[0];
  assign word_b = term_im[0] - direct_im;
  assign word_c = direct_im + term_im[0];
  assign word_d = direct_re - term_re[0];

  // ==========================================================================
  // Bin words and twiddles
  // ==========================================================================

  // Words 2 to 23 sit in the low chain and words 24 to 31 in the high chain,
  // oldest at the end. The broadcast reads the oldest word and feeds it back,
  // so that each chain is as before when its words are sent. Odd stages hold
  // the complement.
  assign low_rotate = bin_we && (bin_addr >= 5'd1) && (bin_addr <= 5'd22);
  assign high_rotate = bin_we && (bin_addr >= 5'd23) && (bin_addr <= 5'd30);
  assign low_oldest = ~low_word[LOW_WORDS - 1];
  assign high_oldest = ~high_word[HIGH_WORDS - 1];

  always_comb begin
    low_shift = low_rotate;
    low_in = low_oldest;
    high_shift = high_rotate;
    high_in = high_oldest;
    case (state)
      HARMONIC_WAIT: begin
        low_shift = cordic_done;
        low_in = cosine;
      end
      HARMONIC_SINE: begin
        low_shift = 1'b1;
        low_in = sine;
      end
      WORDS_FIRST: begin
        low_shift = 1'b1;
        low_in = word_a;
        high_shift = term >= 3'd3;
        high_in = word_c;
      end
      WORDS_SECOND: begin
        low_shift = 1'b1;
        low_in = word_b;
        high_shift = term >= 3'd3;
        high_in = word_d;
      end
      default: begin
      end
    endcase
  end

  ical_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  ical_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word[0] <= low_in;
    for (int k = 1; k < LOW_WORDS; k++) begin
      low_word[k] <= ~low_word[k - 1];
    end
  end

  always_ff @(posedge high_clk) begin
    high_word[0] <= high_in;
    for (int k = 1; k < HIGH_WORDS; k++) begin
      high_word[k] <= ~high_word[k - 1];
    end
  end

  assign store_shift = (state == TWIDDLE_WAIT) && cordic_done;

  ical_tracker_store u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .shift       (store_shift),
    .data_in     ({sine, cosine}),
    .tw_addr     (tw_addr),
    .tw_data     (tw_data)
  );

  // ==========================================================================
  // Broadcast and ready
  // ==========================================================================

  // Word w is sent in cycle K + 1 + w.
  assign broadcast_start = commit_taken || (job_done && init_job);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_we <= 1'b0;
      bin_addr <= 5'd0;
      bin_data <= 18'd0;
      ready <= 1'b0;
    end else begin
      if (init) begin
        ready <= 1'b0;
      end else if (init_job && bin_we && (bin_addr == 5'd31)) begin
        ready <= 1'b1;
      end
      if (broadcast_start) begin
        bin_we <= 1'b1;
        bin_addr <= 5'd0;
        bin_data <= ONE;
      end else if (bin_we && (bin_addr != 5'd31)) begin
        bin_addr <= bin_addr + 5'd1;
        bin_data <= low_rotate ? low_oldest : high_rotate ? high_oldest : 18'd0;
      end else begin
        bin_we <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frequency estimate
  // ==========================================================================

  assign phase_done = (state == VECTOR_WAIT) && cordic_done;

  ical_tracker_estimate u_estimate (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .init           (init),
    .commit         (commit_taken),
    .capture_start  (capture_start),
    .meas_valid     (meas_valid),
    .meas_ok        (meas_ok),
    .track_hold     (track_hold),
    .phase_done     (phase_done),
    .phase_measured (phase_measured),
    .carrier_prog   (carrier_prog),
    .carrier_we     (carrier_we),
    .window         (window),
    .track_shift    (track_shift),
    .estimate       (estimate),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .lock           (lock)
  );

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  // The pending set and the measurement are complete before the next commit
  a_pending_complete: assert property (@(posedge clk) disable iff (!rst_n) ($past(rst_n, 8) && commit_taken) |-> ((state == IDLE) && !vector_pending));

  function automatic logic [63:0] needed_table();
    logic [63:0] table_bits;
    table_bits = '0;
    for (int b = 1; b <= 5; b++) begin
      for (int p = 1; p <= 7; p++) begin
        table_bits[b * p] = 1'b1;
      end
    end
    return table_bits;
  endfunction

endmodule
