// ============================================================================
// ical_combiner.sv   Cross-phase combiner, trim steps and apply mask
// ============================================================================

module ical_combiner
  import ical_pkg::COMBINE_CYCLES;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               cmb_start,
  input  logic               upd_start,
  input  logic               commit,
  input  logic               commit_host,
  input  logic [2:0]         update_count,
  input  logic               coef_hold,
  input  logic               trim_hold,
  input  logic               trim_pol,
  input  logic [5:0]         trim_shift,
  input  logic [17:0]        mag_threshold,
  input  logic [8*12-1:0]    trim_acc,
  output logic [3:0]         res_idx,
  input  logic [8*64-1:0]    res_data,
  output logic [7:0]         err_we,
  output logic [3:0]         err_addr,
  output logic [63:0]        err_data,
  output logic [5:0]         tw_addr,
  input  logic [35:0]        tw_data,
  output logic               meas_valid,
  output logic signed [17:0] meas_mr,
  output logic signed [17:0] meas_mi,
  output logic               meas_ok,
  output logic               trim_valid,
  output logic [8*13-1:0]    trim_step,
  output logic               trim_apply,
  output logic               sat_event
);

  localparam logic [1:0] TWIDDLE = 2'd0;
  localparam logic [1:0] BACK = 2'd1;
  localparam logic [1:0] TRIM = 2'd2;
  localparam int SLOTS = 104;
  localparam int SUM_TAG = 1;
  localparam int OUT_TAG = 2;
  localparam logic signed [17:0] ONE = 18'sd65536;

  logic [6:0]         combine_cycle;
  logic               combine_busy;
  logic               update_busy;
  logic               datapath_clk;

  logic [6:0]         slot;
  logic               slot_valid;
  logic [1:0]         slot_kind;
  logic [2:0]         slot_bin;
  logic [2:0]         slot_lane;

  logic               address_valid;
  logic [1:0]         address_kind;
  logic [2:0]         address_bin;
  logic [2:0]         address_lane;
  logic               issue_valid;
  logic [1:0]         issue_kind;
  logic [2:0]         issue_bin;
  logic [2:0]         issue_lane;
  logic [OUT_TAG:0]   tag_valid;
  logic [1:0]         tag_kind [OUT_TAG + 1];
  logic [2:0]         tag_bin [OUT_TAG + 1];
  logic [2:0]         tag_lane [OUT_TAG + 1];

  logic [63:0]        lane_data;
  logic [63:0]        bank_head [2];
  logic [63:0]        head;
  logic signed [31:0] mean_re [2];
  logic signed [31:0] mean_im [2];
  logic signed [31:0] error_re;
  logic signed [31:0] error_im;
  logic               identity;
  logic signed [31:0] operand_a_re;
  logic signed [31:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic signed [50:0] product_im;
  logic signed [31:0] result_re;
  logic signed [31:0] result_im;

  logic               twiddle_out;
  logic               back_out;
  logic               bank_read;
  logic [1:0]         bank_shift;
  logic               total_clk;
  logic               meas_clk;
  logic signed [34:0] total_re;
  logic signed [34:0] total_im;
  logic               mean_load;
  logic [2:0]         mean_bin;
  logic               meas_load;
  logic               meas_check;
  logic [18:0]        magnitude;

  logic               update_read_valid;
  logic [3:0]         update_read_index;
  logic               update_write_valid;
  logic [7:0]         update_write_lanes;
  logic [3:0]         update_write_index;
  logic [63:0]        update_write_data;
  logic               update_range_hold;
  logic [63:0]        err_data_n;
  logic               trim_range_hold;

  // ==========================================================================
  // Combine slot counter and datapath clock
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_cycle <= 7'd0;
    end else if (cmb_start) begin
      combine_cycle <= 7'd1;
    end else if (combine_cycle == 7'(COMBINE_CYCLES - 1)) begin
      combine_cycle <= 7'd0;
    end else if (combine_cycle != 7'd0) begin
      combine_cycle <= combine_cycle + 7'd1;
    end
  end

  assign combine_busy = cmb_start || (combine_cycle != 7'd0);

  ical_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (combine_busy || update_busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  // Slot s is read in cycle C + s + 2 and issued to the multiplier in
  // C + s + 3, where C is the cycle of cmb_start.
  assign slot = combine_cycle - 7'd1;

  always_comb begin
    slot_valid = (combine_cycle != 7'd0) && (slot < 7'(SLOTS));
    slot_kind = TWIDDLE;
    slot_bin = 3'd0;
    slot_lane = slot[2:0];
    case (slot[6:3])
      4'd0: slot_bin = 3'd0;
      4'd1: slot_bin = 3'd1;
      4'd2: begin
        slot_kind = BACK;
        slot_bin = 3'd0;
      end
      4'd3: slot_bin = 3'd2;
      4'd4, 4'd5: begin
        slot_kind = slot[0] ? TRIM : BACK;
        slot_bin = 3'd1;
        slot_lane = slot[3:1];
      end
      4'd6: slot_bin = 3'd3;
      4'd7: begin
        slot_kind = BACK;
        slot_bin = 3'd2;
      end
      4'd8: slot_bin = 3'd4;
      4'd9: begin
        slot_kind = BACK;
        slot_bin = 3'd3;
      end
      4'd10: slot_bin = 3'd5;
      4'd11: begin
        slot_kind = BACK;
        slot_bin = 3'd4;
      end
      4'd12: begin
        slot_kind = BACK;
        slot_bin = 3'd5;
      end
      default: slot_valid = 1'b0;
    endcase
  end

  // Read addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_idx <= 4'd0;
      tw_addr <= 6'd0;
      address_valid <= 1'b0;
    end else begin
      address_valid <= slot_valid;
      if (slot_valid && (slot_kind == TWIDDLE)) begin
        res_idx <= {1'b0, slot_bin};
      end else if (update_read_valid) begin
        res_idx <= update_read_index;
      end
      if (slot_valid && (slot_bin != 3'd0) && (slot_lane != 3'd0)) begin
        tw_addr <= 6'd7 * (6'(slot_bin) - 6'd1) + 6'(slot_lane) - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    address_kind <= slot_kind;
    address_bin <= slot_bin;
    address_lane <= slot_lane;
    issue_kind <= address_kind;
    issue_bin <= address_bin;
    issue_lane <= address_lane;
    tag_kind[0] <= issue_kind;
    tag_bin[0] <= issue_bin;
    tag_lane[0] <= issue_lane;
    for (int k = 1; k <= OUT_TAG; k++) begin
      tag_kind[k] <= tag_kind[k - 1];
      tag_bin[k] <= tag_bin[k - 1];
      tag_lane[k] <= tag_lane[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      tag_valid <= '0;
    end else begin
      issue_valid <= address_valid;
      tag_valid <= {tag_valid[OUT_TAG-1:0], issue_valid};
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  assign lane_data = res_data[64*issue_lane +: 64];
  assign head = bank_head[issue_bin[0]];
  assign error_re = saturate32(33'(signed'(head[31:0])) - 33'(mean_re[issue_bin[0]]));
  assign error_im = saturate32(33'(signed'(head[63:32])) - 33'(mean_im[issue_bin[0]]));
  assign identity = (issue_bin == 3'd0) || (issue_lane == 3'd0);

  always_comb begin
    if (issue_kind == TWIDDLE) begin
      operand_a_re = lane_data[31:0];
      operand_a_im = lane_data[63:32];
    end else begin
      operand_a_re = error_re;
      operand_a_im = error_im;
    end
    if (issue_kind == TRIM) begin
      operand_b_re = meas_mr;
      operand_b_im = meas_mi;
    end else if (identity) begin
      operand_b_re = ONE;
      operand_b_im = 18'sd0;
    end else begin
      operand_b_re = tw_data[17:0];
      operand_b_im = tw_data[35:18];
    end
  end

  ical_cmul u_cmul (
    .clk    (datapath_clk),
    .conj   (issue_kind != TWIDDLE),
    .a_re   (operand_a_re),
    .a_im   (operand_a_im),
    .b_re   (operand_b_re),
    .b_im   (operand_b_im),
    .sum_im (product_im),
    .out_re (result_re),
    .out_im (result_im)
  );

  // ==========================================================================
  // Twiddled results, sums and means
  // ==========================================================================

  // Bins alternate between the two banks. The back rotation of bin 1 reads
  // each entry twice, once for E and once for the trim product, and shifts
  // on the second read.
  assign twiddle_out = tag_valid[OUT_TAG] && (tag_kind[OUT_TAG] == TWIDDLE);
  assign back_out = tag_valid[OUT_TAG] && (tag_kind[OUT_TAG] == BACK);
  assign bank_read = issue_valid && (((issue_kind == BACK) && (issue_bin != 3'd1)) || (issue_kind == TRIM));

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      bank_shift[k] = (twiddle_out && (tag_bin[OUT_TAG][0] == k[0])) || (bank_read && (issue_bin[0] == k[0]));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_bank
    ical_combiner_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .shift       (bank_shift[k]),
      .data_in     ({result_im, result_re}),
      .data_out    (bank_head[k])
    );
  end

  ical_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (twiddle_out || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_re <= ((tag_lane[OUT_TAG] == 3'd0) ? 35'sd0 : total_re) + 35'(result_re);
    total_im <= ((tag_lane[OUT_TAG] == 3'd0) ? 35'sd0 : total_im) + 35'(result_im);
  end

  for (genvar k = 0; k < 2; k++) begin : g_mean
    logic               mean_clk;
    logic signed [31:0] held_re;
    logic signed [31:0] held_im;

    ical_clock_gate u_mean_gate (
      .clk         (clk),
      .enable      ((mean_load && (mean_bin[0] == k[0])) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (mean_clk)
    );

    always_ff @(posedge mean_clk) begin
      held_re <= round3(total_re);
      held_im <= round3(total_im);
    end

    assign mean_re[k] = held_re;
    assign mean_im[k] = held_im;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_load <= 1'b0;
      meas_load <= 1'b0;
      meas_check <= 1'b0;
      meas_valid <= 1'b0;
      meas_ok <= 1'b0;
    end else begin
      mean_load <= twiddle_out && (tag_lane[OUT_TAG] == 3'd7);
      meas_load <= mean_load && (mean_bin == 3'd1);
      meas_check <= meas_load;
      meas_valid <= meas_check;
      if (cmb_start) begin
        meas_ok <= 1'b0;
      end else if (meas_check) begin
        meas_ok <= magnitude >= 19'(mag_threshold);
      end
    end
  end

  always_ff @(posedge clk) begin
    mean_bin <= tag_bin[OUT_TAG];
  end

  // Fundamental's mean for the trim steps and the tracker
  ical_clock_gate u_meas_gate (
    .clk         (clk),
    .enable      (meas_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (meas_clk)
  );

  always_ff @(posedge meas_clk) begin
    meas_mr <= round8(mean_re[1]);
    meas_mi <= round8(mean_im[1]);
  end

  assign magnitude = 19'(absolute(meas_mr)) + 19'(absolute(meas_mi));

  // ==========================================================================
  // Trim steps
  // ==========================================================================

  ical_combiner_trim u_trim (
    .clk           (datapath_clk),
    .rst_n         (rst_n),
    .start         (cmb_start),
    .product_valid (tag_valid[SUM_TAG] && (tag_kind[SUM_TAG] == TRIM)),
    .product       (product_im),
    .trim_shift    (trim_shift),
    .trim_pol      (trim_pol),
    .update_count  (update_count),
    .trim_hold     (trim_hold),
    .meas_ok       (meas_ok),
    .trim_acc      (trim_acc),
    .trim_valid    (trim_valid),
    .trim_step     (trim_step),
    .trim_apply    (trim_apply),
    .range_hold    (trim_range_hold)
  );

  // ==========================================================================
  // Update slot
  // ==========================================================================

  ical_combiner_update u_update (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .upd_start    (upd_start),
    .res_data     (res_data),
    .update_count (update_count),
    .coef_hold    (coef_hold),
    .meas_ok      (meas_ok),
    .busy         (update_busy),
    .read_valid   (update_read_valid),
    .read_index   (update_read_index),
    .write_valid  (update_write_valid),
    .write_lanes  (update_write_lanes),
    .write_index  (update_write_index),
    .write_data   (update_write_data),
    .range_hold   (update_range_hold)
  );

  // ==========================================================================
  // Error term writes and saturation event
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_we <= 8'd0;
      err_addr <= 4'd0;
      sat_event <= 1'b0;
    end else begin
      err_we <= 8'd0;
      if (back_out) begin
        err_we <= 8'd1 << tag_lane[OUT_TAG];
        err_addr <= {1'b0, tag_bin[OUT_TAG]};
      end else if (update_write_valid) begin
        err_we <= update_write_lanes;
        err_addr <= update_write_index;
      end
      sat_event <= commit && !commit_host && (update_range_hold || trim_range_hold);
    end
  end

  // The register holds the complement, so that the library's flip-flops,
  // whose only output is inverted, drive the bus directly.
  always_ff @(posedge datapath_clk) begin
    err_data_n <= ~(back_out ? {result_im, result_re} : update_write_data);
  end

  assign err_data = ~err_data_n;

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  // The combine work ends inside its slot
  a_combine_in_slot: assert property (@(posedge clk) disable iff (!rst_n) ($past(rst_n, 8) && (back_out || trim_valid || meas_valid)) |-> (combine_cycle != 7'd0));

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic signed [31:0] saturate32(input logic signed [32:0] value);
    if (value > 33'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (value < -33'sd2147483648) begin
      return 32'sh80000000;
    end
    return value[31:0];
  endfunction

  // The mean of eight 32-bit values always fits 32 bits.
  function automatic logic signed [31:0] round3(input logic signed [34:0] value);
    return value[34:3] + {31'd0, value[2] & (value[3] | (|value[1:0]))};
  endfunction

  function automatic logic signed [17:0] round8(input logic signed [31:0] value);
    logic               up;
    logic signed [24:0] rounded;
    up = value[7] & (value[8] | (|value[6:0]));
    rounded = 25'(signed'(value[31:8])) + {24'd0, up};
    if (rounded > 25'sd131071) begin
      return 18'sh1ffff;
    end
    if (rounded < -25'sd131072) begin
      return 18'sh20000;
    end
    return rounded[17:0];
  endfunction

  function automatic logic [17:0] absolute(input logic signed [17:0] value);
    return value[17] ? 18'(-value) : 18'(value);
  endfunction

endmodule
