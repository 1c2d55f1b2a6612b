// ============================================================================
// ical_adjacent_tb.sv   Host commit swept round the loop's last commit
// ============================================================================

`timescale 1ns/1ps

module ical_adjacent_tb;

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

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_COEF = 16'h0010;
  localparam logic [15:0] REG_TRIM = 16'h0030;

  // CONTROL: enable, and the coefficient, trim and track holds
  localparam logic [31:0] RUN = 32'h0000_0039;
  localparam logic [31:0] STOP = 32'h0000_0038;
  localparam logic [31:0] HOST_COMMIT = 32'h0000_0004;

  localparam int LANES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================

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

  // Reset and calibration take about 300 cycles, each offset about 4,500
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

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every sample is valid from cycle valid_from on, so the capture starts there
  int          valid_from = 1 << 30;
  logic [31:0] adc_random = 32'h2545_f491;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(negedge clk) begin
    adc_valid = (cycle >= valid_from);
    for (int p = 0; p < LANES; p++) begin
      adc_random = xorshift(adc_random);
      adc_data[12*p +: 12] = adc_valid ? adc_random[27:16] : 12'd0;
    end
  end

  // ==========================================================================
  // Trim strobes
  // ==========================================================================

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

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  logic [32:0] responses [$];

  always @(posedge fab_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      responses.push_back({m_axis_tlast, m_axis_tdata});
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

  task automatic read_regs(logic [15:0] address, int count, output logic [31:0] words [$]);
    int          taken;
    int          edges;
    logic [32:0] beat;
    words = {};
    responses.delete();
    send_beat(header(2'b10, count, address), 1'b1, 0, taken);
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

  // First valid sample of a capture on adc_data to its update's trim_stb:
  // one cycle to the tile pins, 275 + 256 R + CL to the commit, two to the pin
  function automatic int capture_to_strobe();
    int r;
    r = 24 / engines;
    return 1 + 275 + 256 * r + (2 * r + 4 * ((6 + engines - 1) / engines) + 8) + 120 +
           ((36 + engines - 1) / engines + 10) + 24 + 2;
  endfunction

  // ==========================================================================
  // Crossing latency
  // ==========================================================================

  // Cycles from the clk edge after the fab_clk edge that takes a host
  // commit's data beat to its trim_stb, with the sequencer stopped and no
  // commit near
  int latency = -1;

  task automatic timed_host_commit(int first_edge, output int taken);
    int dummy;
    int edge_index;
    send_beat(header(2'b01, 1, REG_CONTROL), 1'b0, first_edge - 4, dummy);
    edge_index = first_edge;
    while (!clear_of_clk(edge_index)) begin
      edge_index++;
    end
    send_beat(STOP | HOST_COMMIT, 1'b1, edge_index, taken);
    if (taken != edge_index) begin
      fail($sformatf("host commit beat taken at fab_clk edge %0d, offered for %0d", taken, edge_index));
    end
  endtask

  task automatic measure_latency(output int measured);
    int mark;
    int taken;
    mark = strobes.size();
    timed_host_commit(fab_edge + 8, taken);
    repeat (64) @(posedge clk);
    if (strobes.size() != mark + 1) begin
      fail($sformatf("%0d trim strobes for one host commit while stopped", strobes.size() - mark));
      finish_run();
    end
    measured = strobes[mark].start - next_clk_edge(taken);
    $display("NOTE host commit beat at fab_clk edge %0d (next clk edge %0d), trim_stb at %0d",
             taken, next_clk_edge(taken), strobes[mark].start);
  endtask

  // Measured twice, at two phases of the clocks
  task automatic calibrate();
    int first;
    int second;
    measure_latency(first);
    repeat (5) @(posedge fab_clk);
    measure_latency(second);
    if (first != second) begin
      fail($sformatf("crossing latency %0d then %0d cycles", first, second));
      finish_run();
    end
    latency = first;
    $display("NOTE crossing latency %0d cycles from the clk edge after the beat to trim_stb", latency);
  endtask

  // ==========================================================================
  // Adjacent commits
  // ==========================================================================

  function automatic logic [47:0] code_of(logic [11:0] accumulators [LANES]);
    logic [47:0] codes;
    for (int p = 0; p < LANES; p++) begin
      codes[6*p +: 6] = {~accumulators[p][11], accumulators[p][10:6]};
    end
    return codes;
  endfunction

  function automatic string shape(strobe_t strobe, int origin);
    string text;
    text = $sformatf("trim_stb at S%s%0d for %0d cycle(s), trim_code %h", strobe.start < origin ? "" : "+",
                     strobe.start - origin, strobe.length, strobe.first_code);
    if (strobe.code_moved) begin
      text = {text, $sformatf(" then %h", strobe.last_code)};
    end
    return text;
  endfunction

  // At offset d the host request reaches the sequencer d cycles after cycle
  // K of the loop's last commit, the cycle in which cmt_stb is high. Served
  // alone it would show trim_stb d + 1 cycles after the loop's trim_stb (S).
  // A request before K turns the loop commit into a host commit, so d = -1
  // expects one strobe. Revision 2 holds a later request until the fourth
  // cycle after the loop commit, so its strobe comes at S + 4 at the earliest.
  task automatic sweep_point(int offset);
    logic [31:0] words [$];
    logic [31:0] status;
    logic [17:0] coefs [32];
    logic [11:0] accumulators [LANES];
    logic [47:0] code_before;
    logic [47:0] code_staged;
    logic [31:0] random;
    logic [15:0] count_before;
    strobe_t     seen [$];
    int          mark;
    int          target;
    int          taken;
    int          reached;
    int          alone;
    int          loop_strobe;
    int          capture;
    int          host_strobe;

    // Staged values, with trim codes that differ from the active ones
    code_before = held_code;
    random = 32'h1357_9bdf ^ 32'(offset + 7);
    for (int i = 0; i < 32; i++) begin
      random = xorshift(random);
      coefs[i] = random[17:0];
    end
    for (int p = 0; p < LANES; p++) begin
      random = xorshift(random);
      accumulators[p] = random[11:0];
    end
    if (code_of(accumulators) == code_before) begin
      accumulators[0] = accumulators[0] ^ 12'h040;
    end
    code_staged = code_of(accumulators);
    words = {};
    foreach (coefs[i]) begin
      words.push_back({{14{coefs[i][17]}}, coefs[i]});
    end
    write_regs(REG_COEF, words);
    words = {};
    foreach (accumulators[p]) begin
      words.push_back({{20{accumulators[p][11]}}, accumulators[p]});
    end
    write_regs(REG_TRIM, words);
    read_reg(REG_STATUS, status);
    count_before = status[31:16];

    // Loop started, armed without valid samples
    mark = strobes.size();
    write_reg(REG_CONTROL, RUN);
    wait_state(8'd2, "loop armed");

    // Host commit beat on a fab_clk edge, capture start placed to suit it
    target = fab_edge + 16;
    forever begin
      if (clear_of_clk(target)) begin
        alone = next_clk_edge(target) + latency;
        loop_strobe = alone - 1 - offset;
        capture = loop_strobe - capture_to_strobe();
        if (capture > cycle + 32) begin
          break;
        end
      end
      target++;
    end
    valid_from = capture;

    // Enable cleared during the update
    while (cycle < capture + 16) begin
      @(posedge clk);
    end
    write_reg(REG_CONTROL, STOP);
    read_reg(REG_STATUS, status);
    if (status[15:8] === 8'd0 || status[15:8] === 8'd2) begin
      fail($sformatf("no update running after the capture start, STATUS %h", status));
    end

    timed_host_commit(target, taken);
    reached = next_clk_edge(taken) + latency - 1 - loop_strobe;
    while (cycle < loop_strobe + 48) begin
      @(posedge clk);
    end
    valid_from = 1 << 30;

    // What the host sees
    for (int i = mark; i < strobes.size(); i++) begin
      seen.push_back(strobes[i]);
    end
    read_reg(REG_STATUS, status);
    $display("NOTE offset %0d: loop trim_stb S planned at cycle %0d, request alone at S+%0d, beat at fab_clk edge %0d",
             offset, loop_strobe, alone - loop_strobe, taken);
    foreach (seen[i]) begin
      $display("NOTE offset %0d: %s", offset, shape(seen[i], loop_strobe));
    end
    $display("NOTE offset %0d: final trim_code %h, staged %h, before %h, STATUS %h (commit count +%0d)",
             offset, held_code, code_staged, code_before, status, 16'(status[31:16] - count_before));

    // Offset reached
    if (reached != offset) begin
      fail($sformatf("offset %0d not reached, the beat reached offset %0d", offset, reached));
    end
    if (seen.size() == 0 || seen[0].start != loop_strobe) begin
      fail($sformatf("offset %0d not reached, the loop's trim_stb is not at cycle %0d", offset, loop_strobe));
    end

    // Strobes: one host commit in the loop's place, or two commits apart
    if (offset < 0) begin
      if (seen.size() != 1) begin
        fail($sformatf("offset %0d: %0d trim strobes, expected 1 for a host commit in the loop commit's place",
                       offset, seen.size()));
      end
    end else if (seen.size() != 2) begin
      fail($sformatf("offset %0d: %0d trim strobes, expected 2 (loop commit, then host commit)", offset, seen.size()));
    end
    foreach (seen[i]) begin
      if (seen[i].length != strobe_cycles) begin
        fail($sformatf("offset %0d: trim_stb high for %0d cycle(s), expected %0d", offset, seen[i].length,
                       strobe_cycles));
      end
      if (seen[i].code_moved) begin
        fail($sformatf("offset %0d: trim_code moved from %h to %h within one strobe", offset, seen[i].first_code,
                       seen[i].last_code));
      end
    end
    if (seen.size() == 1 && offset < 0 && seen[0].first_code !== code_staged) begin
      fail($sformatf("offset %0d: trim_code %h at the host commit, staged %h", offset, seen[0].first_code,
                     code_staged));
    end
    if (seen.size() == 2) begin
      // Commits stay at least a strobe and its low cycles apart, so a request
      // that meets the loop's commit is served that much later.
      host_strobe = (alone < loop_strobe + strobe_cycles + low_cycles) ? loop_strobe + strobe_cycles + low_cycles
                                                                       : alone;
      if (seen[0].first_code !== code_before) begin
        fail($sformatf("offset %0d: trim_code %h at the loop commit with its trim steps held, expected %h", offset,
                       seen[0].first_code, code_before));
      end
      if (seen[1].start - seen[0].start - seen[0].length < low_cycles) begin
        fail($sformatf("offset %0d: %0d low cycle(s) between the strobes, expected at least %0d", offset,
                       seen[1].start - seen[0].start - seen[0].length, low_cycles));
      end
      if (seen[1].start != host_strobe) begin
        fail($sformatf("offset %0d: host commit's trim_stb at S+%0d, expected S+%0d", offset,
                       seen[1].start - loop_strobe, host_strobe - loop_strobe));
      end
      if (seen[1].first_code !== code_staged) begin
        fail($sformatf("offset %0d: trim_code %h at the host commit, staged %h", offset, seen[1].first_code,
                       code_staged));
      end
    end

    // Final state
    if (held_code !== code_staged) begin
      fail($sformatf("offset %0d: final trim_code %h, staged %h", offset, held_code, code_staged));
    end
    if (status[15:8] !== 8'd0 || status[2] !== 1'b0 || status[0] !== 1'b1 ||
        status[31:16] !== count_before + (offset < 0 ? 16'd1 : 16'd2)) begin
      fail($sformatf("offset %0d: STATUS %h, expected stopped, ready, nothing pending and %0d more commit(s)",
                     offset, status, offset < 0 ? 1 : 2));
    end
    read_regs(REG_COEF, 32, words);
    foreach (coefs[i]) begin
      if (words[i] !== {{14{coefs[i][17]}}, coefs[i]}) begin
        fail($sformatf("offset %0d: coefficient register %h reads %h, staged %h", offset, REG_COEF + i, words[i],
                       coefs[i]));
      end
    end
    read_regs(REG_TRIM, LANES, words);
    foreach (accumulators[p]) begin
      if (words[p] !== {{20{accumulators[p][11]}}, accumulators[p]}) begin
        fail($sformatf("offset %0d: trim register %h reads %h, staged %h", offset, REG_TRIM + p, words[p],
                       accumulators[p]));
      end
    end
    if (errors == 0) begin
      $display("NOTE offset %0d reached and passed", offset);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int first;
    int last;
    if (!$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last) ||
        first < -1 || last > 4 || first > last) begin
      fail("give +first and +last, offsets from -1 to 4");
      finish_run();
    end
    watchdog_cycles = 2000 + 6000 * (last - first + 1);
    wait (rst_n === 1'b1 && fab_rst_n === 1'b1);
    repeat (8) @(posedge fab_clk);
    while (s_axis_tready !== 1'b1) begin
      @(posedge fab_clk);
    end
    @(posedge clk);
    settled = 1'b1;
    $display("NOTE offsets %0d to %0d, clk %0d ps, fab_clk %0d ps", first, last, period_ps, FAB_PERIOD_PS);

    read_id();
    calibrate();
    for (int offset = first; offset <= last; offset++) begin
      sweep_point(offset);
    end
    finish_run();
  end

endmodule
