// ============================================================================
// ical_latency_tb.sv   Read latency and the tracker's bin-word start
// ============================================================================

`timescale 1ns/1ps

module ical_latency_tb;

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
  logic         m_axis_tready = 1'b0;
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
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_CARRIER = 16'h0008;
  localparam logic [15:0] REG_WINDOW = 16'h0009;
  localparam logic [15:0] REG_COEF = 16'h0010;

  // CONTROL: enable, and the coefficient, trim and track holds
  localparam logic [31:0] RUN = 32'h0000_0039;
  localparam logic [31:0] STOP = 32'h0000_0038;

  localparam logic [31:0] CARRIER = 32'h1c71_c71d;
  localparam logic [31:0] WINDOW = 32'h0010_0000;

  localparam int LANES = 8;
  localparam int COMMITS = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start and run as in the testbench of the top
  localparam longint CLK_START_PS = 250;
  localparam longint FAB_START_PS = 1317;
  localparam longint FAB_PERIOD_PS = 4000;

  real    period_ns = 0.941;
  longint period_ps;
  longint high_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("NOTE no +period_ns given, clk runs at %0.3f ns", period_ns);
    end
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    high_ps = (period_ps + 1) / 2;
    #(CLK_START_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #(FAB_START_PS / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD_PS / 2000.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD_PS / 2000.0);
    end
  end

  // Edge counts, read by every monitor before they move
  int cycle = 0;
  int fab_edge = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_edge <= fab_edge + 1;
  end

  // Time from fab_clk edge index to the clk edge before it, in ps
  function automatic longint edge_phase(int index);
    return (FAB_START_PS + longint'(index) * FAB_PERIOD_PS - CLK_START_PS) % period_ps;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  int watchdog_cycles = 2000000;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Resets and samples
  // ==========================================================================

  initial begin
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    m_axis_tready = 1'b1;
  end

  bit          samples_on = 1'b0;
  logic [31:0] adc_random = 32'h2545_f491;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(negedge clk) begin
    adc_valid = samples_on;
    for (int p = 0; p < LANES; p++) begin
      adc_random = xorshift(adc_random);
      adc_data[12*p +: 12] = samples_on ? adc_random[27:16] : 12'd0;
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  // Handshakes, each named by the fab_clk edge that takes it
  logic [32:0] responses [$];
  int          header_edge = -1;
  int          last_edge = -1;

  always @(posedge fab_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      header_edge = fab_edge;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      responses.push_back({m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast === 1'b1) begin
        last_edge = fab_edge;
      end
    end
  end

  function automatic logic [31:0] header(logic [1:0] opcode, int count, logic [15:0] address);
    return {opcode, 6'd0, 8'(count - 1), address};
  endfunction

  // One beat, offered from the falling edge before fab_clk edge first_edge
  // until it is taken
  task automatic send_beat(logic [31:0] data, logic last, int first_edge);
    int edges;
    @(negedge fab_clk);
    while (fab_edge < first_edge) begin
      @(negedge fab_clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    edges = 0;
    forever begin
      @(posedge fab_clk);
      if (s_axis_tready === 1'b1) begin
        break;
      end
      edges++;
      if (edges > 1000) begin
        fail("s_axis_tready low for 1000 fabric cycles");
        finish_run();
      end
    end
    @(negedge fab_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    send_beat(header(2'b01, 1, address), 1'b0, 0);
    send_beat(value, 1'b1, 0);
  endtask

  // A read header offered for fab_clk edge first_edge. Returns the words and
  // the fabric cycles from the header's handshake to the last beat's.
  task automatic read_regs(logic [15:0] address, int count, int first_edge, output logic [31:0] words [$],
                           output int latency);
    int          edges;
    logic [32:0] beat;
    words = {};
    responses.delete();
    last_edge = -1;
    send_beat(header(2'b10, count, address), 1'b1, first_edge);
    edges = 0;
    while (responses.size() < count + 1) begin
      @(posedge fab_clk);
      edges++;
      if (edges > 2000) begin
        fail($sformatf("no complete response to a read of %0d words at %h", count, address));
        finish_run();
      end
    end
    @(negedge fab_clk);
    latency = last_edge - header_edge;
    beat = responses.pop_front();
    if (beat !== {1'b0, header(2'b10, count, address)}) begin
      fail($sformatf("response header %h to a read of %0d words at %h", beat, count, address));
    end
    for (int i = 0; i < count; i++) begin
      beat = responses.pop_front();
      if (beat[32] !== (i == count - 1)) begin
        fail($sformatf("tlast %b on word %0d of %0d, read at %h", beat[32], i, count, address));
      end
      words.push_back(beat[31:0]);
    end
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    int          latency;
    read_regs(address, 1, 0, words, latency);
    value = words[0];
  endtask

  // ==========================================================================
  // Read latency
  // ==========================================================================

  // Each read goes alone, with the sequencer stopped, and the header edges
  // take once each phase of fab_clk to clk that the two periods give at the
  // 1 ps step of the simulation. The coefficient words read back 0 after the
  // reset. The bound is read_halves N / 2 + read_offset, rounded down.
  int read_halves = 0;
  int read_offset = 0;

  function automatic longint common_divisor(longint a, longint b);
    return (b == 0) ? a : common_divisor(b, a % b);
  endfunction

  task automatic measure_reads(int count);
    logic [31:0] words [$];
    longint      phases;
    bit          covered [longint];
    int          latency;
    int          shortest;
    int          longest;
    int          bound;
    int          target;
    int          at_bound;

    shortest = 1 << 30;
    longest = 0;
    at_bound = 0;
    bound = (read_halves * count) / 2 + read_offset;
    phases = period_ps / common_divisor(period_ps, FAB_PERIOD_PS);
    for (int read = 0; read < phases; read++) begin
      target = fab_edge + 2;
      while (covered.exists(edge_phase(target))) begin
        target++;
      end
      covered[edge_phase(target)] = 1'b1;
      read_regs(REG_COEF, count, target, words, latency);
      if (header_edge != target) begin
        fail($sformatf("read header taken at fab_clk edge %0d, offered for %0d", header_edge, target));
      end
      foreach (words[i]) begin
        if (words[i] !== 32'd0) begin
          fail($sformatf("coefficient word %0d reads %h after the reset", i, words[i]));
        end
      end
      shortest = (latency < shortest) ? latency : shortest;
      longest = (latency > longest) ? latency : longest;
      at_bound += (latency == bound);
    end
    $display("READ %0d word(s): %0d to %0d fab_clk cycles, header to last beat, %0d reads, %0d at the bound %0d",
             count, shortest, longest, phases, at_bound, bound);
    if (longest > bound) begin
      fail($sformatf("read of %0d word(s) took %0d fab_clk cycles, over the bound %0d", count, longest, bound));
    end
  endtask

  // ==========================================================================
  // Bin words of the pending set
  // ==========================================================================

  // K is the cycle of a loop commit that moves the bin sets. The tracker
  // begins the bin words of the next pending set in the cycle in which it
  // is in state BIN_FIRST.
  int  commit_cycle = -1;
  int  init_cycle = -1;
  int  bin_starts [$];
  int  start_bin_first = -1;
  int  start_ready = -1;
  bit  ready_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (dut.u_tracker.init === 1'b1) begin
        init_cycle = cycle;
        commit_cycle = -1;
        ready_seen = 1'b0;
      end
      if (dut.u_tracker.commit_taken === 1'b1) begin
        commit_cycle = cycle;
      end
      if (dut.u_tracker.state === dut.u_tracker.BIN_FIRST) begin
        if (commit_cycle >= 0) begin
          bin_starts.push_back(cycle - commit_cycle);
          commit_cycle = -1;
        end else if (init_cycle >= 0 && start_bin_first < 0) begin
          start_bin_first = cycle - init_cycle;
        end
      end
      if (dut.u_tracker.ready === 1'b1 && !ready_seen && init_cycle >= 0) begin
        ready_seen = 1'b1;
        start_ready = cycle - init_cycle;
      end
    end
  end

  task automatic measure_bin_start(int expected);
    logic [31:0] status;
    int          polls;

    write_reg(REG_CARRIER, CARRIER);
    write_reg(REG_WINDOW, WINDOW);
    samples_on = 1'b1;
    write_reg(REG_CONTROL, RUN);
    polls = 0;
    while (bin_starts.size() < COMMITS) begin
      repeat (64) @(posedge clk);
      polls++;
      if (polls > 800) begin
        fail($sformatf("%0d of %0d loop commits reached BIN_FIRST", bin_starts.size(), COMMITS));
        finish_run();
      end
    end
    write_reg(REG_CONTROL, STOP);
    read_reg(REG_STATUS, status);
    $display("NOTE start: BIN_FIRST %0d cycles and STATUS.ready %0d cycles after the tracker's init pulse",
             start_bin_first, start_ready);
    foreach (bin_starts[i]) begin
      $display("NOTE loop commit %0d: BIN_FIRST in cycle K + %0d", i, bin_starts[i]);
      if (bin_starts[i] != bin_starts[0]) begin
        fail($sformatf("BIN_FIRST at K + %0d after loop commit %0d, K + %0d after the first", bin_starts[i], i,
                       bin_starts[0]));
      end
    end
    $display("BINS pending set's bin words begun in cycle K + %0d of a loop commit", bin_starts[0]);
    if (bin_starts[0] != expected) begin
      fail($sformatf("BIN_FIRST at K + %0d, the figure given is K + %0d", bin_starts[0], expected));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int bin_first;
    if (!$value$plusargs("bin_first=%d", bin_first) || !$value$plusargs("read_halves=%d", read_halves) ||
        !$value$plusargs("read_offset=%d", read_offset)) begin
      fail("give the figures to hold: +bin_first, +read_halves and +read_offset");
      finish_run();
    end
    wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
    repeat (8) @(posedge fab_clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge fab_clk);
    end
    $display("NOTE clk %0d ps, fab_clk %0d ps, bounds K + %0d and %0d N / 2 + %0d", period_ps, FAB_PERIOD_PS,
             bin_first, read_halves, read_offset);

    measure_reads(1);
    measure_reads(2);
    measure_reads(4);
    measure_reads(8);
    measure_reads(16);
    measure_bin_start(bin_first);
    finish_run();
  end

endmodule
