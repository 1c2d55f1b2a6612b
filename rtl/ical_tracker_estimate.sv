// ============================================================================
// ical_tracker_estimate.sv   Carrier frequency estimate and lock
// ============================================================================

module ical_tracker_estimate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        init,
  input  logic        commit,
  input  logic        capture_start,
  input  logic        meas_valid,
  input  logic        meas_ok,
  input  logic        track_hold,
  input  logic        phase_done,
  input  logic [15:0] phase_measured,
  input  logic [31:0] carrier_prog,
  input  logic        carrier_we,
  input  logic [31:0] window,
  input  logic [4:0]  track_shift,
  output logic [31:0] estimate,
  output logic [15:0] phase,
  output logic        phase_valid,
  output logic        lock
);

  typedef enum logic [2:0] {
    IDLE,
    PREDICT,
    WAIT_PHASE,
    SHIFT,
    CLAMP,
    READY
  } state_t;

  state_t             state;
  logic [28:0]        since_start;
  logic               first_start;
  logic [28:0]        interval;
  logic               measured;
  logic               magnitude_ok;
  logic               phase_ready;
  logic               phase_clk;
  logic [15:0]        phase_new;
  logic [4:0]         count;
  logic               work_clk;
  logic signed [33:0] work;
  logic [29:0]        partial;
  logic [15:0]        prediction;
  logic [15:0]        error;
  logic signed [33:0] candidate;
  logic signed [33:0] lower;
  logic signed [33:0] upper;
  logic               clamped_next;
  logic               use_measurement;
  logic               apply_update;
  logic               clamped;
  logic               next_ready;
  logic               estimate_load;
  logic               estimate_clk;
  logic               kept_load;
  logic               kept_clk;

  // ==========================================================================
  // Cycles between capture starts
  // ==========================================================================

  // A capture that restarts adds the cycles since its first start, so the
  // interval always ends at the last start before the commit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= 29'd0;
      first_start <= 1'b1;
      interval <= 29'd0;
    end else begin
      since_start <= capture_start ? 29'd1 : since_start + 29'd1;
      if (capture_start) begin
        interval <= (first_start || commit) ? since_start : interval + since_start;
        first_start <= 1'b0;
      end else begin
        if (commit || init) begin
          first_start <= 1'b1;
        end
        if (state == PREDICT) begin
          interval <= {partial[0], interval[28:1]};
        end
      end
    end
  end

  // ==========================================================================
  // Measurement of this update
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measured <= 1'b0;
      magnitude_ok <= 1'b0;
      phase_ready <= 1'b0;
    end else if (commit || init) begin
      measured <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      if (meas_valid) begin
        measured <= 1'b1;
        magnitude_ok <= meas_ok;
      end
      if (phase_done) begin
        phase_ready <= 1'b1;
      end
    end
  end

  ical_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_new <= phase_measured;
  end

  // ==========================================================================
  // Predicted advance, step and clamp
  // ==========================================================================

  // One register serves in turn as the high half of the product Dc F, as the
  // step asr(err 2^16, sh_k), and as the clamped estimate.
  //
  // Only the low 29 bits of Dc and F reach the low 29 bits of their product,
  // which gives (8 Dc F mod 2^32) div 2^16. Dc is shifted out of its register
  // while the product shifts in, so that the register ends holding the low
  // bits of the product.
  assign partial = work[29:0] + (interval[0] ? {1'b0, estimate[28:0]} : 30'd0);
  assign prediction = interval[28:13];
  assign error = phase_new - phase - prediction;
  assign candidate = 34'(estimate) + work;
  assign lower = 34'(carrier_prog) - 34'(window);
  assign upper = 34'(carrier_prog) + 34'(window);

  ical_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (((state == IDLE) && meas_valid) || ((state != IDLE) && (state != READY)) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      PREDICT: work <= {5'd0, partial[29:1]};
      WAIT_PHASE: work <= 34'(signed'({error, 16'd0}));
      SHIFT: work <= work >>> 1;
      CLAMP: begin
        if (candidate < lower) begin
          work <= lower;
        end else if (candidate > upper) begin
          work <= upper;
        end else begin
          work <= candidate;
        end
        clamped_next <= (candidate < lower) || (candidate > upper);
      end
      default: work <= 34'sd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
    end else if (commit || init) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (meas_valid) begin
            state <= PREDICT;
            count <= 5'd0;
          end
        end
        PREDICT: begin
          count <= count + 5'd1;
          if (count == 5'd28) begin
            state <= WAIT_PHASE;
          end
        end
        WAIT_PHASE: begin
          count <= 5'd1;
          if (phase_ready) begin
            state <= (track_shift == 5'd0) ? CLAMP : SHIFT;
          end
        end
        SHIFT: begin
          count <= count + 5'd1;
          if (count == track_shift) begin
            state <= CLAMP;
          end
        end
        CLAMP: state <= READY;
        default: begin
        end
      endcase
    end
  end

  assign next_ready = state == READY;

  // ==========================================================================
  // Commit
  // ==========================================================================

  assign use_measurement = measured && magnitude_ok && !track_hold && phase_ready;
  assign apply_update = use_measurement && phase_valid && next_ready;

  // Lock and the kept phase change only at commits that follow a combine,
  // that is at loop commits. A clamp stays until the next update of the
  // estimate.
  assign estimate_load = init || carrier_we || (commit && measured && apply_update);
  assign kept_load = commit && measured && use_measurement;

  ical_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (estimate_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (estimate_clk)
  );

  ical_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (kept_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      estimate <= 32'd0;
    end else if (init || carrier_we) begin
      estimate <= carrier_prog;
    end else begin
      estimate <= work[31:0];
    end
  end

  always_ff @(posedge kept_clk) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else begin
      phase <= phase_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      clamped <= 1'b0;
      lock <= 1'b0;
    end else if (init) begin
      phase_valid <= 1'b0;
      clamped <= 1'b0;
      lock <= 1'b0;
    end else if (carrier_we) begin
      phase_valid <= 1'b0;
      clamped <= 1'b0;
    end else if (commit && measured) begin
      if (apply_update) begin
        clamped <= clamped_next;
      end
      phase_valid <= use_measurement;
      lock <= magnitude_ok && !(apply_update ? clamped_next : clamped);
    end
  end

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  // The frequency step is ready before the commit that uses it
  a_step_ready: assert property (@(posedge clk) disable iff (!rst_n) ($past(rst_n, 8) && (commit && use_measurement && phase_valid)) |-> next_ready);

endmodule
