// ============================================================================
// ical_combiner_update.sv   Update slot: step sums, t words, apply mask
// ============================================================================

module ical_combiner_update (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              upd_start,
  input  logic [8*64-1:0]   res_data,
  input  logic [2:0]        update_count,
  input  logic              coef_hold,
  input  logic              meas_ok,
  output logic              busy,
  output logic              read_valid,
  output logic [3:0]        read_index,
  output logic              write_valid,
  output logic [7:0]        write_lanes,
  output logic [3:0]        write_index,
  output logic [63:0]       write_data,
  output logic              range_hold
);

  // Steps counted from the cycle of upd_start. Reads are seen by the tiles
  // one step after they are issued and answered one step later.
  localparam int LOAD_FIRST = 2;
  localparam int WRITE_FIRST = LOAD_FIRST + 5;
  localparam int FLAG_READ = WRITE_FIRST + 8 + 3;
  localparam int FLAG_LOAD = FLAG_READ + 2;
  localparam int LAST_STEP = 23;

  logic [4:0]         step;
  logic               loading;
  logic               summing;
  logic               store_clk;
  logic               sum_clk;
  logic signed [14:0] steps [8][4];
  logic signed [17:0] sums [4];
  logic signed [17:0] sum_next;
  logic signed [14:0] lane_step [4];
  logic signed [17:0] lane_sum [4];
  logic [2:0]         lane;
  logic [2:0]         position;
  logic [3:0]         flags;
  logic               mask_enable;

  // Slot counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else if (upd_start) begin
      step <= 5'd1;
    end else if (step == 5'(LAST_STEP)) begin
      step <= 5'd0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  assign busy = upd_start || (step != 5'd0);

  // Reads of d_0 to d_3 and of the range flags
  always_comb begin
    read_valid = 1'b1;
    read_index = 4'd0;
    if (upd_start) begin
      read_index = 4'd6;
    end else if ((step >= 5'd1) && (step <= 5'd3)) begin
      read_index = 4'(step + 5'd6);
    end else if (step == 5'(FLAG_READ)) begin
      read_index = 4'd10;
    end else if ((step != 5'd4) && (step != 5'(FLAG_READ + 1))) begin
      read_valid = 1'b0;
    end
  end

  // Step store, one chain of four per lane, and the eight-lane sums
  // The sums are taken from the stored steps one cycle later, so that the
  // result bus from the tiles feeds registers alone.
  assign loading = (step >= 5'(LOAD_FIRST)) && (step < 5'(LOAD_FIRST + 4));
  assign summing = (step > 5'(LOAD_FIRST)) && (step <= 5'(LOAD_FIRST + 4));

  ical_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (loading || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  ical_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (summing || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_comb begin
    sum_next = 18'sd0;
    for (int p = 0; p < 8; p++) begin
      sum_next = sum_next + 18'(steps[p][0]);
    end
  end

  // Odd stages of both chains hold the complement, so that each flip-flop's
  // inverted output drives the next stage directly.
  always_ff @(posedge store_clk) begin
    for (int p = 0; p < 8; p++) begin
      steps[p][0] <= res_data[64*p +: 15];
      for (int k = 1; k < 4; k++) begin
        steps[p][k] <= ~steps[p][k - 1];
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    sums[0] <= sum_next;
    for (int k = 1; k < 4; k++) begin
      sums[k] <= ~sums[k - 1];
    end
  end

  // t words, one lane a cycle
  // After four loads d_j of lane p sits in steps[p][3 - j], complemented
  // for odd j.
  assign lane = 3'(step - 5'(WRITE_FIRST));
  assign position = lane - update_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_step[j] = (j % 2 == 0) ? ~steps[lane][3 - j] : steps[lane][3 - j];
      lane_sum[j] = (j % 2 == 0) ? ~sums[3 - j] : sums[3 - j];
    end
  end

  always_comb begin
    write_valid = (step >= 5'(WRITE_FIRST)) && (step < 5'(WRITE_FIRST + 8));
    write_lanes = 8'd1 << lane;
    write_index = 4'd6;
    for (int j = 0; j < 4; j++) begin
      write_data[16*j +: 16] = 16'(lane_step[j]) - 16'($signed(lane_sum[j][17:3])) - 16'(position < lane_sum[j][2:0]);
    end
    if (step == 5'(FLAG_LOAD)) begin
      write_valid = 1'b1;
      write_lanes = 8'hff;
      write_index = 4'd7;
      write_data = {60'd0, mask_enable ? ~flags : 4'd0};
    end
  end

  // Range flags of every lane
  always_comb begin
    flags = 4'd0;
    for (int p = 0; p < 8; p++) begin
      flags = flags | res_data[64*p +: 4];
    end
  end

  assign mask_enable = !coef_hold && meas_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_hold <= 1'b0;
    end else if (upd_start) begin
      range_hold <= 1'b0;
    end else if (step == 5'(FLAG_LOAD)) begin
      range_hold <= (flags != 4'd0) && mask_enable;
    end
  end

endmodule
