// ============================================================================
// ical_tile_results.sv   y result store and result read port
// ============================================================================

module ical_tile_results
  import ical_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [ENGINES-1:0][31:0]      engine_result,
  input  logic [ENGINES-1:0][5:0]       engine_we_re,
  input  logic [ENGINES-1:0][5:0]       engine_we_im,
  input  logic [3:0]                    res_idx,
  input  logic [3:0][14:0]              step,
  input  logic [3:0]                    range_flags,
  output logic [5:0][31:0]              y_re,
  output logic [5:0][31:0]              y_im,
  output logic [63:0]                   res_data
);

  // ==========================================================================
  // y results, bin b written by engine b mod ENGINES
  // ==========================================================================

  for (genvar b = 0; b < 6; b++) begin : g_bin
    localparam int OWNER = b % ENGINES;

    logic re_clk;
    logic im_clk;
    logic [31:0] re_word;
    logic [31:0] im_word;

    ical_clock_gate u_re_gate (
      .clk         (clk),
      .enable      (engine_we_re[OWNER][b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (re_clk)
    );

    ical_clock_gate u_im_gate (
      .clk         (clk),
      .enable      (engine_we_im[OWNER][b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (im_clk)
    );

    always_ff @(posedge re_clk) begin
      re_word <= engine_result[OWNER];
    end

    always_ff @(posedge im_clk) begin
      im_word <= engine_result[OWNER];
    end

    assign y_re[b] = re_word;
    assign y_im[b] = im_word;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic [63:0] read_value;

  always_comb begin
    read_value = '0;
    for (int b = 0; b < 6; b++) begin
      if (res_idx == 4'(b)) begin
        read_value = {y_im[b], y_re[b]};
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (res_idx == 4'(6 + j)) begin
        read_value = 64'(signed'(step[j]));
      end
    end
    if (res_idx == 4'd10) begin
      read_value = {60'd0, range_flags};
    end
  end

  always_ff @(posedge clk) begin
    res_data <= read_value;
  end

endmodule
