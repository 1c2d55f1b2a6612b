// ============================================================================
// ical_stepper.sv   Coefficient registers, error terms and candidates
// ============================================================================

module ical_stepper (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_we,
  input  logic [2:0]              cfg_addr,
  input  logic [17:0]             cfg_wdata,
  output logic [17:0]             cfg_rdata,
  input  logic                    err_we,
  input  logic [3:0]              err_addr,
  input  logic [63:0]             err_data,
  input  logic                    cmt_stb,
  input  logic                    cmt_host,
  output logic [5:0][31:0]        error_re,
  output logic [5:0][31:0]        error_im,
  output logic [3:0][5:0]         step_shift,
  output logic [3:0]              range_flags,
  output logic [3:0][17:0]        coef
);

  // ==========================================================================
  // Error terms E_pb
  // ==========================================================================

  for (genvar b = 0; b < 6; b++) begin : g_error
    logic error_clk;
    logic [63:0] term;

    ical_clock_gate u_error_gate (
      .clk         (clk),
      .enable      ((err_we & (err_addr == 4'(b))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      term <= err_data;
    end

    assign error_re[b] = term[31:0];
    assign error_im[b] = term[63:32];
  end

  // ==========================================================================
  // Candidates c_j - t_j and range flags
  // ==========================================================================

  logic change_clk;
  logic [63:0] change;
  logic [3:0][18:0] difference;
  logic [3:0][17:0] candidate;
  logic [3:0] apply_mask;

  ical_clock_gate u_change_gate (
    .clk         (clk),
    .enable      ((err_we & (err_addr == 4'd6)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change <= err_data;
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      difference[j] = 19'(signed'(coef[j])) - 19'(signed'(change[16*j +: 16]));
      candidate[j] = difference[j][17:0];
      range_flags[j] = (difference[j][18] != difference[j][17]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_mask <= '0;
    end else if (err_we && err_addr == 4'd7) begin
      apply_mask <= err_data[3:0];
    end
  end

  // ==========================================================================
  // Host staging and step shifts
  // ==========================================================================

  logic [3:0][17:0] staged;

  for (genvar j = 0; j < 4; j++) begin : g_staged
    logic staged_clk;
    logic [17:0] value;

    ical_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      ((cfg_we & (cfg_addr == 3'(j))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata;
      end
    end

    assign staged[j] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_shift <= '0;
    end else if (cfg_we && cfg_addr[2]) begin
      step_shift[cfg_addr[1:0]] <= cfg_wdata[5:0];
    end
  end

  // ==========================================================================
  // Active coefficients
  // ==========================================================================

  logic coef_clk;

  ical_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (cmt_stb | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (!rst_n) begin
      coef <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (cmt_host) begin
          coef[j] <= staged[j];
        end else if (apply_mask[j]) begin
          coef[j] <= candidate[j];
        end
      end
    end
  end

  assign cfg_rdata = cfg_addr[2] ? {12'd0, step_shift[cfg_addr[1:0]]} : coef[cfg_addr[1:0]];

endmodule
