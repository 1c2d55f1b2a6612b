// ============================================================================
// ical_trim.sv   Trim accumulators and trim codes
// ============================================================================

module ical_trim (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            commit,
  input  logic            commit_host,
  input  logic            trim_valid,
  input  logic [8*13-1:0] trim_step,
  input  logic            trim_apply,
  input  logic            stage_we,
  input  logic [2:0]      stage_lane,
  input  logic [11:0]     stage_data,
  output logic [8*12-1:0] trim_acc,
  output logic [47:0]     trim_code,
  output logic            trim_stb
);

  logic               step_pending;
  logic [11:0]        staged [8];
  logic signed [13:0] difference [8];
  logic [11:0]        next_acc [8];
  logic               steps_in_range;

  // Host staging
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        staged[p] <= 12'd0;
      end
    end else if (stage_we) begin
      staged[stage_lane] <= stage_data;
    end
  end

  // Loop step, armed until the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
    end else if (commit) begin
      step_pending <= 1'b0;
    end else if (trim_valid) begin
      step_pending <= trim_apply;
    end
  end

  // New accumulators
  // The combiner applies a step only when every lane stays in range, so the
  // low 12 bits of the difference are the new value.
  always_comb begin
    steps_in_range = 1'b1;
    for (int p = 0; p < 8; p++) begin
      difference[p] = 14'($signed(trim_acc[12*p +: 12])) - 14'($signed(trim_step[13*p +: 13]));
      if (commit_host) begin
        next_acc[p] = staged[p];
      end else if (step_pending) begin
        next_acc[p] = difference[p][11:0];
      end else begin
        next_acc[p] = trim_acc[12*p +: 12];
      end
      if ((difference[p] > 14'sd2047) || (difference[p] < -14'sd2048)) begin
        steps_in_range = 1'b0;
      end
    end
  end

  // Accumulators change one cycle after the commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_acc <= '0;
      trim_stb <= 1'b0;
    end else begin
      trim_stb <= commit;
      if (commit) begin
        for (int p = 0; p < 8; p++) begin
          trim_acc[12*p +: 12] <= next_acc[p];
        end
      end
    end
  end

  // Codes, asr(A, 6) + 32, straight from the accumulator bits
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      trim_code[6*p +: 6] = {~trim_acc[12*p + 11], trim_acc[12*p + 6 +: 5]};
    end
  end

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  a_step_in_range: assert property (@(posedge clk) disable iff (!rst_n) ($past(rst_n, 8) && (commit && !commit_host && step_pending)) |-> steps_in_range);

endmodule
