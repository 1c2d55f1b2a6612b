// ============================================================================
// ical_tile.sv   Phase tile: corrector, Goertzel engines and stepper
// ============================================================================

module ical_tile
  import ical_pkg::*;
  import ical_tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [11:0]  smp_x,
  input  logic         smp_valid,
  output logic [15:0]  cor_y,
  output logic         cor_valid,
  output logic [63:0]  snap_wdata,
  input  logic [63:0]  snap_rdata,
  input  logic         seq_step_en,
  input  logic         seq_clear,
  input  logic         seq_finish,
  input  logic         seq_corr,
  input  logic         cmt_stb,
  input  logic         cmt_host,
  input  logic         bin_we,
  input  logic [4:0]   bin_addr,
  input  logic [17:0]  bin_data,
  input  logic [3:0]   res_idx,
  output logic [63:0]  res_data,
  output logic         res_valid,
  input  logic         err_we,
  input  logic [3:0]   err_addr,
  input  logic [63:0]  err_data,
  input  logic         cfg_we,
  input  logic [2:0]   cfg_addr,
  input  logic [17:0]  cfg_wdata,
  output logic [17:0]  cfg_rdata
);

  // Chains are stitched in layout. test_mode and scan_in have no reader here.
  assign scan_out = '0;

  // ==========================================================================
  // Stepper and corrector
  // ==========================================================================

  logic [5:0][31:0] error_re;
  logic [5:0][31:0] error_im;
  logic [3:0][5:0] step_shift;
  logic [3:0] range_flags;
  logic [3:0][17:0] coef;

  ical_stepper u_stepper (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .err_we      (err_we),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .error_re    (error_re),
    .error_im    (error_im),
    .step_shift  (step_shift),
    .range_flags (range_flags),
    .coef        (coef)
  );

  ical_corrector u_corrector (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .smp_x      (smp_x),
    .smp_valid  (smp_valid),
    .coef_c0    (coef[0]),
    .coef_c1    (coef[1]),
    .coef_c2    (coef[2]),
    .coef_c3    (coef[3]),
    .cor_y      (cor_y),
    .cor_valid  (cor_valid),
    .snap_wdata (snap_wdata)
  );

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  logic busy;
  logic correlating;
  logic corr_start;
  logic gradient_done;
  logic [2:0] issue_kind;
  logic [INDEX_BITS-1:0] issue_index;
  logic [1:0] issue_part;
  logic zero_s1;
  logic zero_s2;
  logic write_valid;
  logic [2:0] write_kind;
  logic [INDEX_BITS-1:0] write_index;
  logic [1:0] write_part;

  ical_tile_control u_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .seq_step_en   (seq_step_en),
    .seq_clear     (seq_clear),
    .seq_finish    (seq_finish),
    .seq_corr      (seq_corr),
    .gradient_done (gradient_done),
    .busy          (busy),
    .correlating   (correlating),
    .corr_start    (corr_start),
    .issue_kind    (issue_kind),
    .issue_index   (issue_index),
    .issue_part    (issue_part),
    .zero_s1       (zero_s1),
    .zero_s2       (zero_s2),
    .write_valid   (write_valid),
    .write_kind    (write_kind),
    .write_index   (write_index),
    .write_part    (write_part),
    .res_valid     (res_valid)
  );

  // ==========================================================================
  // Bin set and engines
  // ==========================================================================

  logic [5:0][17:0] bin_g;
  logic [5:0][17:0] bin_q;
  logic [5:0][17:0] bin_ka;
  logic [5:0][17:0] bin_kb;
  logic [5:0][17:0] bin_kc;
  logic [5:0][17:0] bin_kd;

  ical_tile_bins u_bins (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .bin_we   (bin_we),
    .bin_addr (bin_addr),
    .bin_data (bin_data),
    .bin_g    (bin_g),
    .bin_q    (bin_q),
    .bin_ka   (bin_ka),
    .bin_kb   (bin_kb),
    .bin_kc   (bin_kc),
    .bin_kd   (bin_kd)
  );

  logic [5:0][31:0] y_re;
  logic [5:0][31:0] y_im;
  logic [ENGINES-1:0][31:0] engine_result;
  logic [ENGINES-1:0][5:0] engine_we_re;
  logic [ENGINES-1:0][5:0] engine_we_im;
  logic [ENGINES-1:0][PARTIAL_BITS-1:0] partial;
  logic [ENGINES-1:0] partial_valid;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ical_goertzel_engine #(
      .INDEX (e)
    ) u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .seq_step_en   (seq_step_en),
      .busy          (busy),
      .issue_kind    (issue_kind),
      .issue_index   (issue_index),
      .issue_part    (issue_part),
      .zero_s1       (zero_s1),
      .zero_s2       (zero_s2),
      .write_valid   (write_valid),
      .write_kind    (write_kind),
      .write_index   (write_index),
      .write_part    (write_part),
      .snap_rdata    (snap_rdata),
      .bin_g         (bin_g),
      .bin_q         (bin_q),
      .bin_ka        (bin_ka),
      .bin_kb        (bin_kb),
      .bin_kc        (bin_kc),
      .bin_kd        (bin_kd),
      .y_re          (y_re),
      .y_im          (y_im),
      .error_re      (error_re),
      .error_im      (error_im),
      .result        (engine_result[e]),
      .y_we_re       (engine_we_re[e]),
      .y_we_im       (engine_we_im[e]),
      .partial       (partial[e]),
      .partial_valid (partial_valid[e])
    );
  end

  // ==========================================================================
  // Results and steps
  // ==========================================================================

  logic [3:0][14:0] step;

  ical_tile_gradient u_gradient (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .correlating   (correlating),
    .corr_start    (corr_start),
    .partial       (partial),
    .partial_valid (partial_valid),
    .error_re0     (error_re[0]),
    .step_shift    (step_shift),
    .step          (step),
    .done          (gradient_done)
  );

  ical_tile_results u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .engine_result (engine_result),
    .engine_we_re  (engine_we_re),
    .engine_we_im  (engine_we_im),
    .res_idx       (res_idx),
    .step          (step),
    .range_flags   (range_flags),
    .y_re          (y_re),
    .y_im          (y_im),
    .res_data      (res_data)
  );

endmodule
