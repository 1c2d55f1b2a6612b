// ============================================================================
// ical_reset_tb.sv   Four-state check of the outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ical_reset_tb;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic [95:0]  adc_data = '0;
  logic         adc_valid = 1'b0;
  logic [127:0] cor_data;
  logic         cor_valid;
  logic [47:0]  trim_code;
  logic         trim_stb;
  logic [31:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  ical_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .cor_data      (cor_data),
    .cor_valid     (cor_valid),
    .trim_code     (trim_code),
    .trim_stb      (trim_stb),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk at 941 ps, fab_clk at 4 ns, started at an unrelated offset
  real fab_offset_ns = 1.123;

  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.470;
      clk = 1'b0;
      #0.471;
    end
  end

  initial begin
    void'($value$plusargs("fab_offset_ns=%f", fab_offset_ns));
    #(fab_offset_ns);
    forever begin
      fab_clk = 1'b1;
      #2.0;
      fab_clk = 1'b0;
      #2.0;
    end
  end

  int cyc = 0;
  int fab_cyc = 0;

  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge fab_clk) begin
    fab_cyc <= fab_cyc + 1;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  int    checks = 0;
  string first_error = "";

  // Failures by signal: count, first and last cycle of its own clock
  int    signal_errors [string];
  int    signal_first [string];
  int    signal_last [string];

  function automatic void fail(string message, string signal = "other", int cycle = 0);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (!signal_errors.exists(signal)) begin
      signal_errors[signal] = 0;
      signal_first[signal] = cycle;
    end
    signal_errors[signal]++;
    signal_last[signal] = cycle;
    if (errors <= 20) begin
      $display("FAIL clk cycle %0d, fab_clk cycle %0d: %s", cyc, fab_cyc, message);
    end
  endfunction

  task automatic print_failures();
    $display("signal           failures  first  last (cycles of its clock)");
    foreach (signal_errors[signal]) begin
      $display("%-16s %8d  %5d  %5d", signal, signal_errors[signal], signal_first[signal], signal_last[signal]);
    end
  endtask

  // Tile outputs behind the top's ports, printed on a failure only
  task automatic print_tiles();
    $display("tile   cor_valid  res_valid  cfg_rdata");
    $display("0      %b          %b          %h", dut.u_tile0.cor_valid, dut.u_tile0.res_valid, dut.u_tile0.cfg_rdata);
    $display("1      %b          %b          %h", dut.u_tile1.cor_valid, dut.u_tile1.res_valid, dut.u_tile1.cfg_rdata);
    $display("2      %b          %b          %h", dut.u_tile2.cor_valid, dut.u_tile2.res_valid, dut.u_tile2.cfg_rdata);
    $display("3      %b          %b          %h", dut.u_tile3.cor_valid, dut.u_tile3.res_valid, dut.u_tile3.cfg_rdata);
    $display("4      %b          %b          %h", dut.u_tile4.cor_valid, dut.u_tile4.res_valid, dut.u_tile4.cfg_rdata);
    $display("5      %b          %b          %h", dut.u_tile5.cor_valid, dut.u_tile5.res_valid, dut.u_tile5.cfg_rdata);
    $display("6      %b          %b          %h", dut.u_tile6.cor_valid, dut.u_tile6.res_valid, dut.u_tile6.cfg_rdata);
    $display("7      %b          %b          %h", dut.u_tile7.cor_valid, dut.u_tile7.res_valid, dut.u_tile7.cfg_rdata);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset pin is low for exactly its stated minimum of its own clock's
  // rising edges from the all-unknown start, and released between edges.
  int cmp_reset_cycles = 5;
  int fab_reset_cycles = 3;
  int cmp_check_from = -1;
  int fab_check_from = -1;

  initial begin
    void'($value$plusargs("cmp_reset_cycles=%d", cmp_reset_cycles));
    void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
    $display("rst_n low for %0d clk cycles, fab_rst_n low for %0d fab_clk cycles",
             cmp_reset_cycles, fab_reset_cycles);
  end

  initial begin
    repeat (cmp_reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cmp_check_from = cyc + 1;
  end

  initial begin
    repeat (fab_reset_cycles) @(posedge fab_clk);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    fab_check_from = fab_cyc + 1;
  end

  // ==========================================================================
  // Known outputs, sampled between edges
  // ==========================================================================

  int trim_pulses = 0;
  int valid_samples = 0;

  always @(negedge clk) begin
    if (cmp_check_from >= 0 && cyc >= cmp_check_from) begin
      checks++;
      if ($isunknown(cor_valid)) begin
        fail("cor_valid unknown", "cor_valid", cyc);
      end else if (!cor_valid && $isunknown(cor_data)) begin
        fail($sformatf("cor_data unknown while cor_valid is low: %h", cor_data), "cor_data", cyc);
      end else if (cor_valid && $isunknown(cor_data)) begin
        fail($sformatf("cor_data unknown with known samples: %h", cor_data), "cor_data", cyc);
      end
      if ($isunknown(trim_stb)) begin
        fail("trim_stb unknown", "trim_stb", cyc);
      end
      if ($isunknown(trim_code)) begin
        fail($sformatf("trim_code unknown: %h", trim_code), "trim_code", cyc);
      end
      if (trim_stb === 1'b1) begin
        trim_pulses++;
      end
      if (cor_valid === 1'b1) begin
        valid_samples++;
      end
    end
  end

  always @(negedge fab_clk) begin
    if (fab_check_from >= 0 && fab_cyc >= fab_check_from) begin
      checks++;
      if ($isunknown(s_axis_tready)) begin
        fail("s_axis_tready unknown", "s_axis_tready", fab_cyc);
      end
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown", "m_axis_tvalid", fab_cyc);
      end
      if ($isunknown(m_axis_tlast)) begin
        fail("m_axis_tlast unknown", "m_axis_tlast", fab_cyc);
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail($sformatf("m_axis_tdata unknown on a valid beat: %h", m_axis_tdata), "m_axis_tdata", fab_cyc);
      end
    end
  end

  // ==========================================================================
  // Configuration traffic
  // ==========================================================================

  logic [31:0] response [$];

  always @(posedge fab_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      response.push_back(m_axis_tdata);
    end
  end

  task automatic send_beat(logic [31:0] data, logic last);
    int waited;
    @(negedge fab_clk);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
    end while (s_axis_tready !== 1'b1 && waited < 200);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready stayed low for 200 fab_clk cycles");
    end
    @(negedge fab_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Read N words from an address; every beat of the answer must be known
  task automatic read_words(logic [15:0] address, int count);
    int waited;
    response.delete();
    send_beat({2'b10, 6'd0, 8'(count - 1), address}, 1'b1);
    waited = 0;
    while (response.size() < count + 1 && waited < 400) begin
      @(posedge fab_clk);
      waited++;
    end
    if (response.size() < count + 1) begin
      fail($sformatf("read of %0d words at %h: %0d beats came back", count, address, response.size()));
      return;
    end
    if (response[0] !== {2'b10, 6'd0, 8'(count - 1), address}) begin
      fail($sformatf("read at %h: header %h", address, response[0]));
    end
    for (int word = 0; word < count; word++) begin
      if ($isunknown(response[word + 1])) begin
        fail($sformatf("register %h read as %h", address + 16'(word), response[word + 1]));
      end
    end
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    send_beat({2'b01, 6'd0, 8'd0, address}, 1'b0);
    send_beat(data, 1'b1);
  endtask

  // ==========================================================================
  // Samples
  // ==========================================================================

  // The programmed carrier with a gain and offset error in every lane, so
  // that the loop takes steps. Valid while sampling is set.
  localparam real CARRIER = real'(32'h13BC_D35B) / 4294967296.0;
  localparam real TWO_PI = 6.283185307179586;

  bit sampling = 1'b0;
  int samples_sent = 0;

  always @(negedge clk) begin
    real phase;
    adc_valid <= sampling;
    if (sampling) begin
      for (int lane = 0; lane < 8; lane++) begin
        phase = TWO_PI * CARRIER * real'(8 * samples_sent + lane);
        adc_data[12 * lane +: 12] <= 12'($rtoi(1600.0 * (1.0 + 0.01 * lane) * $cos(phase) + 3.0 * lane));
      end
      samples_sent <= samples_sent + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int pulses_before;
    int waited;

    // Idle with every input known
    wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
    repeat (200) @(posedge clk);

    // ID to PHASE, then the coefficients and trim accumulators of all lanes,
    // which read back the tiles' cfg_rdata
    read_words(16'h0000, 12);
    if (response.size() > 1 && response[1][31:16] !== 16'h1CA1) begin
      fail($sformatf("ID reads %h", response[1]));
    end
    read_words(16'h0010, 40);

    // Host commit while stopped: one trim_stb with known codes
    pulses_before = trim_pulses;
    write_word(16'h0001, 32'h0000_0004);
    repeat (100) @(posedge clk);
    if (trim_pulses - pulses_before != 1) begin
      fail($sformatf("host commit gave %0d trim_stb pulses", trim_pulses - pulses_before));
    end

    // One loop update to its commit. The engines, results, combiner and
    // stepper reach the ports only through a loop commit, so an engine state
    // left unknown by reset shows only here.
    sampling = 1'b1;
    write_word(16'h0003, 32'h1011_1505);
    write_word(16'h0004, 32'h0000_0016);
    write_word(16'h0005, 32'h0000_000F);
    write_word(16'h0006, 32'h0000_0800);
    write_word(16'h0008, 32'h13BC_D35B);
    write_word(16'h0009, 32'h0000_4E20);
    pulses_before = trim_pulses;
    write_word(16'h0001, 32'h0000_0001);
    waited = 0;
    while (trim_pulses == pulses_before && waited < 12000) begin
      @(posedge clk);
      waited++;
    end
    if (trim_pulses == pulses_before) begin
      fail("no loop commit within 12,000 cycles of the enable");
    end
    repeat (100) @(posedge clk);
    read_words(16'h0000, 12);
    if (response.size() > 3) begin
      $display("STATUS after the loop commit: %h", response[3]);
    end
    read_words(16'h0010, 40);

    // Drain the correctors
    sampling = 1'b0;
    repeat (40) @(posedge clk);
    if (valid_samples != samples_sent) begin
      fail($sformatf("%0d valid samples came out of %0d", valid_samples, samples_sent));
    end

    if (errors == 0) begin
      $display("RESET CHECK PASS: %0d samples of the outputs known after reset, clk cycles %0d to %0d, %0d commits",
               checks, cmp_check_from, cyc, trim_pulses);
    end else begin
      print_failures();
      print_tiles();
      $display("RESET CHECK FAIL: %s (%0d errors)", first_error, errors);
      $error("reset check failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("RESET CHECK FAIL: watchdog at clk cycle %0d", cyc);
    $error("reset check hung");
    $finish;
  end

endmodule
