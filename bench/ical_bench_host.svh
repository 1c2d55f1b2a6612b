// ============================================================================
// ical_bench_host.svh   Ports, clocks and host tasks shared by the benches
// ============================================================================
// Included in the body of each bench module of the top.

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

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_CONTROL     = 16'h0001;
  localparam logic [15:0] REG_STATUS      = 16'h0002;
  localparam logic [15:0] REG_STEP_SHIFT  = 16'h0003;
  localparam logic [15:0] REG_TRIM_SHIFT  = 16'h0004;
  localparam logic [15:0] REG_TRACK_SHIFT = 16'h0005;
  localparam logic [15:0] REG_CARRIER     = 16'h0008;
  localparam logic [15:0] REG_WINDOW      = 16'h0009;
  localparam logic [15:0] REG_ESTIMATE    = 16'h000A;
  localparam logic [15:0] REG_COEF        = 16'h0010;
  localparam logic [15:0] REG_TRIM        = 16'h0030;

  // CONTROL bits. RUN and STOP also set the coefficient, trim and track holds.
  localparam logic [31:0] ENABLE          = 32'h0000_0001;
  localparam logic [31:0] POLARITY        = 32'h0000_0002;
  localparam logic [31:0] HOST_COMMIT     = 32'h0000_0004;
  localparam logic [31:0] RUN             = 32'h0000_0039;
  localparam logic [31:0] STOP            = 32'h0000_0038;

  localparam int LANES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks start and run as in the testbench of the top
  localparam longint CLK_START_PS = 250;
  localparam longint FAB_START_PS = 1317;
  localparam longint FAB_PERIOD_PS = 4000;
  localparam longint EDGE_CLEARANCE_PS = 50;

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

  // Edge counts. Read right after an edge, each names the edge just taken.
  int cycle = 0;
  int fab_edge = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge fab_clk) begin
    fab_edge <= fab_edge + 1;
  end

  // The command FIFO's write pointer changes at the fab_clk edge that takes
  // a beat, so a write reaches the registers a fixed number of cycles after
  // the next clk edge. A beat is timed only on a fab_clk edge at least 50 ps
  // from every clk edge, so that no simulator has to order two edges of one
  // time step.
  function automatic longint fab_edge_ps(int index);
    return FAB_START_PS + longint'(index) * FAB_PERIOD_PS - CLK_START_PS;
  endfunction

  function automatic int next_clk_edge(int index);
    return int'(fab_edge_ps(index) / period_ps) + 1;
  endfunction

  function automatic bit clear_of_clk(int index);
    longint phase;
    phase = fab_edge_ps(index) % period_ps;
    return phase >= EDGE_CLEARANCE_PS && phase <= period_ps - EDGE_CLEARANCE_PS;
  endfunction

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int    errors = 0;
  string first_error = "";
  bit    note_cycles = 1'b0;

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    if (note_cycles) begin
      $display("NOTE %0d cycles simulated", cycle);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  // Watchdog, raised by the runs that take longer
  int watchdog_cycles = 8000;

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
  // Resets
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

  // Both resets released and the port ready to take a beat
  task automatic wait_port_ready();
    wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
    repeat (8) @(posedge fab_clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge fab_clk);
    end
  endtask

  // Random words of the stimulus
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // ==========================================================================
  // Trim strobes
  // ==========================================================================

  // Strobes are recorded, and the clock plan judged, only while settled is
  // set. A bench that never sets it has neither monitor.
  typedef struct {
    int          start;
    int          length;
    logic [47:0] first_code;
    logic [47:0] last_code;
    bit          code_moved;
  } strobe_t;

  strobe_t     strobes [$];
  bit          settled = 1'b0;
  bit          strobe_open = 1'b0;
  logic [47:0] held_code;

  always @(posedge clk) begin
    strobe_t strobe;
    if (settled) begin
      if (trim_stb === 1'bx || ^trim_code === 1'bx) begin
        fail("trim_stb or trim_code unknown after reset");
      end
      if (trim_stb === 1'b1) begin
        if (!strobe_open) begin
          strobe.start = cycle;
          strobe.length = 1;
          strobe.first_code = trim_code;
          strobe.last_code = trim_code;
          strobe.code_moved = 1'b0;
          strobes.push_back(strobe);
        end else begin
          strobes[strobes.size() - 1].length++;
          if (trim_code !== strobes[strobes.size() - 1].last_code) begin
            strobes[strobes.size() - 1].code_moved = 1'b1;
          end
          strobes[strobes.size() - 1].last_code = trim_code;
        end
        strobe_open = 1'b1;
      end else begin
        strobe_open = 1'b0;
        if (trim_code !== held_code) begin
          fail($sformatf("trim_code changed from %h to %h without trim_stb", held_code, trim_code));
        end
      end
    end
    held_code = trim_code;
  end

  // Cycles from the clk edge after fab_clk edge beat_index, which took a host
  // commit's data beat while the sequencer was stopped, to its one strobe.
  // mark is the count of strobes before the commit.
  task automatic host_commit_delay(int mark, int beat_index, output int measured);
    repeat (64) @(posedge clk);
    if (strobes.size() != mark + 1) begin
      fail($sformatf("%0d trim strobes for one host commit while stopped", strobes.size() - mark));
      finish_run();
    end
    measured = strobes[mark].start - next_clk_edge(beat_index);
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  // Handshakes, each named by the fab_clk edge that takes it: beat_edge the
  // last beat on s_axis, last_edge the last response beat with tlast
  logic [32:0] responses [$];
  int          beat_edge = -1;
  int          last_edge = -1;

  always @(posedge fab_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beat_edge = fab_edge;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      responses.push_back({m_axis_tlast, m_axis_tdata});
      if (m_axis_tlast === 1'b1) begin
        last_edge = fab_edge;
      end
    end
    if (settled && clear_of_clk(fab_edge) && cycle != next_clk_edge(fab_edge)) begin
      fail($sformatf("fab_clk edge %0d follows clk edge %0d, the clock plan gives %0d", fab_edge, cycle,
                     next_clk_edge(fab_edge)));
    end
  end

  function automatic logic [31:0] header(logic [1:0] opcode, int count, logic [15:0] address);
    return {opcode, 6'd0, 8'(count - 1), address};
  endfunction

  // One beat, offered from the falling edge before fab_clk edge first_edge
  // until it is taken
  task automatic send_beat(logic [31:0] data, logic last, int first_edge, output int taken);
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
    taken = fab_edge;
    @(negedge fab_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic write_regs(logic [15:0] address, logic [31:0] words [$]);
    int taken;
    send_beat(header(2'b01, words.size(), address), 1'b0, 0, taken);
    foreach (words[i]) begin
      send_beat(words[i], i == words.size() - 1, 0, taken);
    end
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    logic [31:0] words [$];
    words = {value};
    write_regs(address, words);
  endtask

  // A read header offered for fab_clk edge first_edge and taken at edge taken
  task automatic read_regs_at(logic [15:0] address, int count, int first_edge, output logic [31:0] words [$],
                              output int taken);
    int          edges;
    logic [32:0] beat;
    words = {};
    responses.delete();
    send_beat(header(2'b10, count, address), 1'b1, first_edge, taken);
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

  task automatic read_regs(logic [15:0] address, int count, output logic [31:0] words [$]);
    int taken;
    read_regs_at(address, count, 0, words, taken);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_regs(address, 1, words);
    value = words[0];
  endtask

  // STATUS bits 15:8 until they read the given state
  task automatic wait_state(logic [7:0] state, string what);
    logic [31:0] status;
    for (int polls = 0; polls < 400; polls++) begin
      read_reg(REG_STATUS, status);
      if (status[15:8] === state) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS %h never showed state %0d", what, status, state));
    finish_run();
  endtask

  // ==========================================================================
  // Design figures
  // ==========================================================================

  int engines = 0;
  int revision = 0;
  int strobe_cycles = 0;
  int low_cycles = 0;

  // Revision 0 is release 1.1, 1 release 1.2 and the 9.0 GS/s base, 2 ECO 2
  task automatic read_id();
    logic [31:0] id;
    read_reg(REG_ID, id);
    engines = int'(id[3:0]);
    revision = int'(id[7:4]);
    if (id[31:16] !== 16'h1CA1 || engines < 2 || engines > 4) begin
      fail($sformatf("ID reads %h", id));
      finish_run();
    end
    case (revision)
      0, 1: begin
        strobe_cycles = 1;
        low_cycles = 1;
      end
      2: begin
        strobe_cycles = 2;
        low_cycles = 2;
      end
      default: begin
        fail($sformatf("ID revision %0d has no strobe rule", revision));
        finish_run();
      end
    endcase
    $display("NOTE ID %h: revision %0d, %0d engines, strobes of %0d cycle(s) at least %0d low cycle(s) apart",
             id, revision, engines, strobe_cycles, low_cycles);
  endtask

  // Commit to commit: 275 + 256 R + CL
  function automatic int update_cycles();
    int r;
    r = 24 / engines;
    return 275 + 256 * r + (2 * r + 4 * ((6 + engines - 1) / engines) + 8) + 120 +
           ((36 + engines - 1) / engines + 10) + 24;
  endfunction

  function automatic logic [47:0] code_of(logic [11:0] accumulators [LANES]);
    logic [47:0] codes;
    for (int p = 0; p < LANES; p++) begin
      codes[6*p +: 6] = {~accumulators[p][11], accumulators[p][10:6]};
    end
    return codes;
  endfunction

  // ==========================================================================
  // Staged coefficients and trim accumulators
  // ==========================================================================

  // 32 coefficients, then an accumulator a lane, from the xorshift of seed
  function automatic void draw_staged(logic [31:0] seed, output logic [17:0] coefs [32],
                                      output logic [11:0] accumulators [LANES]);
    logic [31:0] random;
    random = seed;
    for (int i = 0; i < 32; i++) begin
      random = xorshift(random);
      coefs[i] = random[17:0];
    end
    for (int p = 0; p < LANES; p++) begin
      random = xorshift(random);
      accumulators[p] = random[11:0];
    end
  endfunction

  task automatic write_staged(logic [17:0] coefs [32], logic [11:0] accumulators [LANES]);
    logic [31:0] words [$];
    foreach (coefs[i]) begin
      words.push_back({{14{coefs[i][17]}}, coefs[i]});
    end
    write_regs(REG_COEF, words);
    words = {};
    foreach (accumulators[p]) begin
      words.push_back({{20{accumulators[p][11]}}, accumulators[p]});
    end
    write_regs(REG_TRIM, words);
  endtask

  // Every register read back against its staged value, each mismatch
  // reported after the given prefix
  task automatic check_staged(string prefix, logic [17:0] coefs [32], logic [11:0] accumulators [LANES]);
    logic [31:0] words [$];
    read_regs(REG_COEF, 32, words);
    foreach (coefs[i]) begin
      if (words[i] !== {{14{coefs[i][17]}}, coefs[i]}) begin
        fail($sformatf("%scoefficient register %h reads %h, staged %h", prefix, REG_COEF + i, words[i], coefs[i]));
      end
    end
    read_regs(REG_TRIM, LANES, words);
    foreach (accumulators[p]) begin
      if (words[p] !== {{20{accumulators[p][11]}}, accumulators[p]}) begin
        fail($sformatf("%strim register %h reads %h, staged %h", prefix, REG_TRIM + p, words[p], accumulators[p]));
      end
    end
  endtask
