// ============================================================================
// ical_scan_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module ical_scan_tb;

  parameter bit TOP_LEVEL = 1'b0;

  localparam int CHAINS = TOP_LEVEL ? 32 : 4;
  localparam int PATTERN_BITS = 256;

  // ==========================================================================
  // Design in mode shift
  // ==========================================================================

  // Both clocks of the top are driven as one 10 ns waveform. Every other
  // input is held at 0, since the chains do not depend on it.
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (TOP_LEVEL) begin : g_top
    ical_top dut (
      .clk           (clk),
      .rst_n         (1'b1),
      .fab_clk       (clk),
      .fab_rst_n     (1'b1),
      .adc_data      (96'd0),
      .adc_valid     (1'b0),
      .cor_data      (),
      .cor_valid     (),
      .trim_code     (),
      .trim_stb      (),
      .s_axis_tdata  (32'd0),
      .s_axis_tvalid (1'b0),
      .s_axis_tlast  (1'b0),
      .s_axis_tready (),
      .m_axis_tdata  (),
      .m_axis_tvalid (),
      .m_axis_tlast  (),
      .m_axis_tready (1'b0),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_tile
    ical_tile dut (
      .clk         (clk),
      .rst_n       (1'b1),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in),
      .scan_out    (scan_out),
      .smp_x       (12'd0),
      .smp_valid   (1'b0),
      .cor_y       (),
      .cor_valid   (),
      .snap_wdata  (),
      .snap_rdata  (64'd0),
      .seq_step_en (1'b0),
      .seq_clear   (1'b0),
      .seq_finish  (1'b0),
      .seq_corr    (1'b0),
      .cmt_stb     (1'b0),
      .cmt_host    (1'b0),
      .bin_we      (1'b0),
      .bin_addr    (5'd0),
      .bin_data    (18'd0),
      .res_idx     (4'd0),
      .res_data    (),
      .res_valid   (),
      .err_we      (1'b0),
      .err_addr    (4'd0),
      .err_data    (64'd0),
      .cfg_we      (1'b0),
      .cfg_addr    (3'd0),
      .cfg_wdata   (18'd0),
      .cfg_rdata   ()
    );
  end

  initial begin
    forever begin
      #5.0;
      clk = 1'b1;
      #5.0;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Pattern and expected chains
  // ==========================================================================

  // Bit k of chain c, from a mixing hash so that every chain and every
  // offset sees a different sequence
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] mix;
    mix = 32'(cycle) * 32'h9E37_79B1 ^ 32'(chain + 1) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[3];
  endfunction

  // One word a chain: bit 31 set when the chain inverts, length in 23:0
  logic [31:0] chain_info [CHAINS];
  int          length [CHAINS];
  logic        invert [CHAINS];
  string       chain_file;

  // ==========================================================================
  // Shift
  // ==========================================================================

  int    errors = 0;
  int    chain_errors [CHAINS];
  string first_error = "";

  function automatic void fail(int chain, string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= 3) begin
      $display("FAIL chain %0d: %s", chain, message);
    end
  endfunction

  initial begin
    int longest;
    int shortest;
    logic observed;
    logic expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE with the chain lengths");
      $error("no chain file");
      $finish;
    end
    $readmemh(chain_file, chain_info);
    longest = 0;
    shortest = 1 << 30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_info[chain]) || chain_info[chain][23:0] == 0) begin
        $display("SCAN SHIFT FAIL: %s has no length for chain %0d", chain_file, chain);
        $error("chain file incomplete");
        $finish;
      end
      length[chain] = int'(chain_info[chain][23:0]);
      invert[chain] = chain_info[chain][31];
      chain_errors[chain] = 0;
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
    end
    $display("%0d chains of %0d to %0d flops, %0d pattern bits each", CHAINS, shortest, longest, PATTERN_BITS);

    // Bit k enters at edge k and leaves the chain after edge k + L - 1.
    // Before that the output shows the unknown start state.
    for (int cycle = 0; cycle < longest + PATTERN_BITS - 1; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain];
        if (cycle < length[chain] - 1) begin
          if (!$isunknown(observed)) begin
            fail(chain, $sformatf("known output %b after %0d edges: shorter than %0d flops",
                                  observed, cycle + 1, length[chain]));
          end
        end else if (cycle < length[chain] + PATTERN_BITS - 1) begin
          expected = pattern_bit(chain, cycle - length[chain] + 1) ^ invert[chain];
          if (observed !== expected) begin
            fail(chain, $sformatf("bit %0d left as %b after %0d edges, expected %b",
                                  cycle - length[chain] + 1, observed, cycle + 1, expected));
          end
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits through each", CHAINS, PATTERN_BITS);
    end else begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_errors[chain] > 0) begin
          $display("chain %0d: %0d wrong bits", chain, chain_errors[chain]);
        end
      end
      $display("SCAN SHIFT FAIL: %s (%0d errors)", first_error, errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
