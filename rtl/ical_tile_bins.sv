// ============================================================================
// ical_tile_bins.sv   Bin set store of 32 words
// ============================================================================

module ical_tile_bins (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    bin_we,
  input  logic [4:0]              bin_addr,
  input  logic [17:0]             bin_data,
  output logic [5:0][17:0]        bin_g,
  output logic [5:0][17:0]        bin_q,
  output logic [5:0][17:0]        bin_ka,
  output logic [5:0][17:0]        bin_kb,
  output logic [5:0][17:0]        bin_kc,
  output logic [5:0][17:0]        bin_kd
);

  logic [31:0][17:0] words;

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic word_clk;
    logic [17:0] value;

    ical_clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((bin_we & (bin_addr == 5'(w))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= bin_data;
    end

    assign words[w] = value;
  end

  for (genvar b = 0; b < 6; b++) begin : g_bin
    assign bin_g[b] = words[4*b];
    assign bin_q[b] = words[4*b+1];
    assign bin_ka[b] = words[4*b+2];
    assign bin_kb[b] = words[4*b+3];
  end

  // kc and kd of bins 0 and 1 are not sent. Bin 0 has none, kc_1 is kb_1,
  // and the engine that owns bin 1 takes kd_1 = -ka_1 by flipping its sign.
  assign bin_kc[0] = '0;
  assign bin_kc[1] = words[7];
  assign bin_kd[1:0] = '0;

  for (genvar b = 2; b < 6; b++) begin : g_high_bin
    assign bin_kc[b] = words[24+2*(b-2)];
    assign bin_kd[b] = words[25+2*(b-2)];
  end

endmodule
