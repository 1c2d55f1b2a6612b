// ============================================================================
// ical_mend_tb.sv   Cases of the top's five mended faults
// ============================================================================

`timescale 1ns/1ps

module ical_mend_tb;

  `include "ical_bench_host.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Loop settings of the reference model: step shifts 5, 21, 17 and 16
  localparam logic [31:0] STEP_SHIFTS = 32'h1011_1505;
  localparam int          TRIM_SHIFT = 22;
  localparam int          TRACK_SHIFT = 15;
  localparam int          THRESHOLD = 2048;
  localparam int          WINDOW = 20000;

  // ==========================================================================
  // Converter
  // ==========================================================================

  // One carrier sampled by eight sub-converters with offset, gain, skew and
  // distortion of their own, and a small dither. Sample n of lane p is a
  // function of n alone, counted from sample_origin, so that two runs with
  // the same origin see the same input.
  localparam real AMPLITUDE = 1400.0;
  localparam real CARRIER_PHASE = 0.3;
  localparam real TWO_PI = 6.283185307179586;
  localparam real HD2 = 2.0e-6;
  localparam real HD3 = 3.0e-9;

  real offset_lsb [LANES] = '{3.1, -4.2, 5.0, -1.7, 2.2, -5.5, 0.8, -2.9};
  real gain_error [LANES] = '{0.004, -0.007, 0.009, -0.002, 0.006, -0.008, 0.001, -0.005};
  real skew_ps [LANES] = '{4.0, -5.0, 2.5, -3.5, 5.5, -1.5, 3.0, -4.5};

  int          valid_from = 1 << 30;
  int          sample_origin = 0;
  logic [31:0] input_word = 32'd0;

  function automatic logic [11:0] converter_sample(int n, int p);
    longint      position;
    real         turns;
    real         s;
    real         x;
    logic [31:0] dither;
    int          code;
    position = (longint'(input_word) * (8 * longint'(n) + longint'(p))) & 64'h0000_0000_FFFF_FFFF;
    turns = (real'(position) + real'(input_word) * skew_ps[p] * 8.0 / real'(period_ps)) / 4294967296.0;
    s = AMPLITUDE * $cos(TWO_PI * turns + CARRIER_PHASE);
    dither = xorshift(xorshift(32'(8 * n + p) ^ 32'h2545_f491));
    x = offset_lsb[p] + (1.0 + gain_error[p]) * s + HD2 * s * s + HD3 * s * s * s + (real'(dither[3:0]) - 7.5) / 8.0;
    code = int'(x);
    code = (code > 2047) ? 2047 : (code < -2048) ? -2048 : code;
    return 12'(code);
  endfunction

  always @(negedge clk) begin
    adc_valid = (cycle >= valid_from);
    for (int p = 0; p < LANES; p++) begin
      adc_data[12*p +: 12] = adc_valid ? converter_sample(cycle - sample_origin, p) : 12'd0;
    end
  end

  // Frequency word of a carrier in MHz at this clock's sample rate
  function automatic logic [31:0] carrier_word(real mhz);
    return 32'(longint'(mhz * period_ns / 8000.0 * 4294967296.0 + 0.5));
  endfunction

  // ==========================================================================
  // Trim strobes
  // ==========================================================================

  // First strobe from cycle first on, waited for until cycle last
  task automatic strobe_after(int first, int last, output int start, output logic [47:0] code);
    start = -1;
    code = '0;
    while (cycle <= last) begin
      foreach (strobes[i]) begin
        if (strobes[i].start >= first) begin
          start = strobes[i].start;
          code = strobes[i].first_code;
          return;
        end
      end
      @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Design figures
  // ==========================================================================

  // Commit cycle K of update n after a capture whose first valid sample is
  // on adc_data in cycle capture: one cycle to the tile pins, then n updates.
  // Its trim_stb is at K + 2.
  function automatic int commit_of(int capture, int n);
    return capture + 1 + n * update_cycles();
  endfunction

  function automatic int capture_of_strobe(int strobe);
    return strobe - 2 - update_cycles() - 1;
  endfunction

  // ==========================================================================
  // Crossing latency and timed writes
  // ==========================================================================

  // Cycles from the clk edge after the fab_clk edge that takes a host
  // commit's data beat to its trim_stb, with the sequencer stopped and no
  // commit near. The request is at the sequencer three cycles before the
  // strobe, which is the first cycle that sees any register written by a beat
  // taken at the same edge.
  int latency = -1;

  function automatic int landing_of(int edge_index);
    return next_clk_edge(edge_index) + latency - 3;
  endfunction

  // First fab_clk edge clear of clk, at or after edge_index, whose write lands
  // at cycle landing or later
  function automatic int edge_for(int edge_index, int landing);
    while (!clear_of_clk(edge_index) || landing_of(edge_index) < landing) begin
      edge_index++;
    end
    return edge_index;
  endfunction

  // One-word write with its data beat at fab_clk edge edge_index. landing is
  // the first cycle in which the units see the new value.
  task automatic timed_write(logic [15:0] address, logic [31:0] value, int edge_index, output int landing);
    int dummy;
    int taken;
    if (fab_edge > edge_index - 6) begin
      fail($sformatf("write of %h planned at fab_clk edge %0d, already at edge %0d", address, edge_index, fab_edge));
      finish_run();
    end
    send_beat(header(2'b01, 1, address), 1'b0, edge_index - 4, dummy);
    send_beat(value, 1'b1, edge_index, taken);
    if (taken != edge_index) begin
      fail($sformatf("write of %h taken at fab_clk edge %0d, offered for %0d", address, taken, edge_index));
    end
    landing = (latency < 0) ? -1 : landing_of(taken);
  endtask

  task automatic measure_latency(output int measured);
    int mark;
    int landing;
    int edge_index;
    mark = strobes.size();
    edge_index = edge_for(fab_edge + 8, 0);
    timed_write(REG_CONTROL, HOST_COMMIT, edge_index, landing);
    host_commit_delay(mark, edge_index, measured);
  endtask

  // Compute reset, then the crossing latency at the new clock phase. Every
  // run starts here, so that each takes one host commit before its loop.
  task automatic fresh_start();
    int measured;
    int edges;
    settled = 1'b0;
    valid_from = 1 << 30;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    edges = 0;
    while (s_axis_tready !== 1'b1 || edges < 8) begin
      @(posedge fab_clk);
      edges++;
      if (edges > 400) begin
        fail("s_axis_tready not back after a compute reset");
        finish_run();
      end
    end
    @(posedge clk);
    held_code = trim_code;
    settled = 1'b1;
    measure_latency(measured);
    if (latency < 0) begin
      latency = measured;
      $display("NOTE crossing latency %0d cycles from the clk edge after the beat to trim_stb", latency);
    end else if (measured != latency) begin
      fail($sformatf("crossing latency %0d cycles after a reset, %0d before", measured, latency));
      finish_run();
    end
  endtask

  // Loop settings, with the step shifts of the reference model
  task automatic configure(logic [31:0] carrier, int trim_shift, int track_shift);
    logic [31:0] words [$];
    words = {STEP_SHIFTS, 32'(trim_shift), 32'(track_shift), 32'(THRESHOLD)};
    write_regs(REG_STEP_SHIFT, words);
    words = {carrier, 32'(WINDOW)};
    write_regs(REG_CARRIER, words);
  endtask

  // A loop started and armed without valid samples, then the fab_clk edge of
  // a write that lands offset cycles from the commit of update n, and the
  // capture start that places it there. The samples are valid from the
  // capture start on.
  task automatic plan_loop(logic [31:0] control, int n, int offset, output int edge_index, output int capture);
    write_reg(REG_CONTROL, control);
    wait_state(8'd2, "loop armed");
    edge_index = fab_edge + 16;
    forever begin
      if (clear_of_clk(edge_index)) begin
        capture = landing_of(edge_index) - offset - commit_of(0, n);
        if (capture > cycle + 32) begin
          break;
        end
      end
      edge_index++;
    end
    sample_origin = capture;
    valid_from = capture;
  endtask

  function automatic string plus(int value);
    return $sformatf("%s%0d", value < 0 ? "-" : "+", value < 0 ? -value : value);
  endfunction

  function automatic string at_k(int offset);
    return {"K", plus(offset)};
  endfunction

  function automatic string lane_list(logic [11:0] values [LANES]);
    string text;
    text = "";
    foreach (values[p]) begin
      text = {text, $sformatf("%s%0d", p == 0 ? "" : " ", $signed(values[p]))};
    end
    return text;
  endfunction

  function automatic bit same_lanes(logic [11:0] first [LANES], logic [11:0] second [LANES]);
    foreach (first[p]) begin
      if (first[p] !== second[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic read_accumulators(output logic [11:0] values [LANES]);
    logic [31:0] words [$];
    read_regs(REG_TRIM, LANES, words);
    foreach (values[p]) begin
      values[p] = words[p][11:0];
    end
  endtask

  // ==========================================================================
  // Host commit at the loop's commit
  // ==========================================================================

  // The request reaches the sequencer in cycle K of the loop's commit, with
  // enable cleared during the update. Each commit must show a strobe of its
  // own, the host commit's with the staged code.
  task automatic test_host_commit();
    logic [31:0] status;
    logic [17:0] coefs [32];
    logic [11:0] accumulators [LANES];
    logic [47:0] code_staged;
    logic [15:0] count_before;
    strobe_t     seen [$];
    int          edge_index;
    int          capture;
    int          landing;
    int          commit;
    int          mark;
    int          count_rise;

    watchdog_cycles = cycle + 12000;
    fresh_start();
    input_word = carrier_word(655.0);
    configure(input_word, TRIM_SHIFT, TRACK_SHIFT);

    // Staged values, with trim codes away from the reset code
    draw_staged(32'h1357_9bdf, coefs, accumulators);
    foreach (accumulators[p]) begin
      accumulators[p] = accumulators[p] | 12'h100;
    end
    code_staged = code_of(accumulators);
    write_staged(coefs, accumulators);
    read_reg(REG_STATUS, status);
    count_before = status[31:16];

    // Loop with the default settings, stopped during its first update
    plan_loop(ENABLE, 1, 0, edge_index, capture);
    commit = commit_of(capture, 1);
    mark = strobes.size();
    while (cycle < capture + 16) begin
      @(posedge clk);
    end
    write_reg(REG_CONTROL, 32'd0);
    read_reg(REG_STATUS, status);
    if (status[15:8] === 8'd0 || status[15:8] === 8'd2) begin
      fail($sformatf("no update running after the capture start, STATUS %h", status));
    end
    timed_write(REG_CONTROL, HOST_COMMIT, edge_index, landing);
    while (cycle < commit + 48) begin
      @(posedge clk);
    end
    valid_from = 1 << 30;
    read_reg(REG_STATUS, status);
    count_rise = int'(16'(status[31:16] - count_before));

    for (int i = mark; i < strobes.size(); i++) begin
      seen.push_back(strobes[i]);
    end
    $display("NOTE host_commit: loop commit K = %0d, request at the sequencer in %s", commit, at_k(landing - commit));
    foreach (seen[i]) begin
      $display("NOTE host_commit: trim_stb at %s for %0d cycle(s), trim_code %h%s", at_k(seen[i].start - commit),
               seen[i].length, seen[i].first_code,
               seen[i].code_moved ? $sformatf(" then %h", seen[i].last_code) : "");
    end
    $display("NOTE host_commit: staged trim_code %h, final %h, STATUS %h, commit count +%0d", code_staged,
             held_code, status, count_rise);

    if (landing != commit) begin
      fail($sformatf("request at %s, not in K", at_k(landing - commit)));
    end
    if (seen.size() == 0 || seen[0].start != commit + 2) begin
      fail($sformatf("no trim_stb of the loop commit at K+2 (cycle %0d)", commit + 2));
    end
    if (count_rise != seen.size()) begin
      fail($sformatf("%0d trim strobe(s) for %0d commits", seen.size(), count_rise));
    end
    if (count_rise != 2) begin
      fail($sformatf("commit count +%0d, expected +2 (loop commit, then host commit)", count_rise));
    end
    foreach (seen[i]) begin
      if (seen[i].length != strobe_cycles) begin
        fail($sformatf("trim_stb at %s high for %0d cycle(s), expected %0d", at_k(seen[i].start - commit),
                       seen[i].length, strobe_cycles));
      end
      if (seen[i].code_moved) begin
        fail($sformatf("trim_code moved from %h to %h within one strobe", seen[i].first_code, seen[i].last_code));
      end
      if (i > 0 && seen[i].start - seen[i - 1].start - seen[i - 1].length < low_cycles) begin
        fail($sformatf("%0d low cycle(s) between the strobes at %s and %s, expected at least %0d",
                       seen[i].start - seen[i - 1].start - seen[i - 1].length, at_k(seen[i - 1].start - commit),
                       at_k(seen[i].start - commit), low_cycles));
      end
    end
    if (seen.size() > 0 && seen[seen.size() - 1].first_code !== code_staged) begin
      fail($sformatf("trim_code %h in the host commit's strobe, staged %h", seen[seen.size() - 1].first_code,
                     code_staged));
    end
    if (held_code !== code_staged) begin
      fail($sformatf("final trim_code %h, staged %h", held_code, code_staged));
    end
    if (status[15:8] !== 8'd0 || status[2] !== 1'b0) begin
      fail($sformatf("STATUS %h, expected stopped with nothing pending", status));
    end
    check_staged("", coefs, accumulators);
  endtask

  // ==========================================================================
  // CARRIER written while the start's set is computed
  // ==========================================================================

  localparam int CARRIER_WRITE_AFTER = 100;
  localparam int START_ALLOWANCE = 1600;

  typedef struct {
    int          strobe;
    logic [47:0] code;
    logic [17:0] coefs [32];
    logic [11:0] accumulators [LANES];
  } first_update_t;

  task automatic first_update(bit rewrite, logic [31:0] first_word, logic [31:0] second_word,
                              output first_update_t result);
    logic [31:0] words [$];
    int          edge_index;
    int          start;
    int          landing;
    int          capture;
    fresh_start();
    configure(first_word, TRIM_SHIFT, TRACK_SHIFT);
    edge_index = edge_for(fab_edge + 8, 0);
    timed_write(REG_CONTROL, ENABLE, edge_index, start);
    capture = start + START_ALLOWANCE;
    sample_origin = capture;
    valid_from = capture;
    if (rewrite) begin
      edge_index = edge_for(fab_edge + 8, start + CARRIER_WRITE_AFTER);
      timed_write(REG_CARRIER, second_word, edge_index, landing);
      $display("NOTE carrier_first_set: CARRIER %h lands %0d cycles after the enable", second_word, landing - start);
    end
    wait_state(8'd2, "loop armed");
    if (cycle > capture - 8) begin
      fail($sformatf("start took more than %0d cycles", START_ALLOWANCE));
    end
    strobe_after(capture, commit_of(capture, 1) + 2 + 64, result.strobe, result.code);
    if (result.strobe != commit_of(capture, 1) + 2) begin
      fail($sformatf("first loop commit's trim_stb at %0d, expected %0d", result.strobe, commit_of(capture, 1) + 2));
    end
    read_regs(REG_COEF, 32, words);
    foreach (result.coefs[i]) begin
      result.coefs[i] = words[i][17:0];
    end
    read_accumulators(result.accumulators);
    valid_from = 1 << 30;
  endtask

  // Largest |c_j| over the lanes, and its lane
  function automatic string coefficient_peak(first_update_t result, int j);
    int peak;
    int lane;
    peak = -1;
    lane = 0;
    for (int p = 0; p < LANES; p++) begin
      int value;
      value = $signed(result.coefs[4 * p + j]);
      value = value < 0 ? -value : value;
      if (value > peak) begin
        peak = value;
        lane = p;
      end
    end
    return $sformatf("|c%0d| up to %0d (lane %0d)", j, peak, lane);
  endfunction

  // The input at F_b shows the fault starkly. The input at F_a gives a
  // first update with steps, so that equal results are not merely two held
  // updates.
  task automatic test_carrier_first_set();
    first_update_t clean;
    first_update_t rewritten;
    logic [31:0]   first_word;
    logic [31:0]   second_word;
    logic [31:0]   inputs [2];
    string         name;
    int            differing;

    watchdog_cycles = cycle + 30000;
    first_word = carrier_word(655.0);
    second_word = carrier_word(1000.0);
    inputs = '{second_word, first_word};
    foreach (inputs[k]) begin
      input_word = inputs[k];
      name = (k == 0) ? "input at 1.0 GHz" : "input at 655 MHz";
      $display("NOTE carrier_first_set: CARRIER %h (655 MHz), then %h (1.0 GHz), %s", first_word, second_word, name);
      first_update(1'b0, first_word, second_word, clean);
      first_update(1'b1, first_word, second_word, rewritten);

      $display("NOTE carrier_first_set: %s, without the write: trim_code %h, %s, %s, trim accumulators %s", name,
               clean.code, coefficient_peak(clean, 1), coefficient_peak(clean, 2), lane_list(clean.accumulators));
      $display("NOTE carrier_first_set: %s, with the write:    trim_code %h, %s, %s, trim accumulators %s", name,
               rewritten.code, coefficient_peak(rewritten, 1), coefficient_peak(rewritten, 2),
               lane_list(rewritten.accumulators));
      differing = 0;
      foreach (clean.coefs[i]) begin
        if (clean.coefs[i] !== rewritten.coefs[i]) begin
          if (differing < 4) begin
            $display("NOTE carrier_first_set: %s, lane %0d c%0d %0d without the write, %0d with it", name, i / 4,
                     i % 4, $signed(clean.coefs[i]), $signed(rewritten.coefs[i]));
          end
          differing++;
        end
      end
      if (differing != 0) begin
        fail($sformatf("%s: %0d of 32 coefficients of the first update differ with the CARRIER write", name,
                       differing));
      end
      if (!same_lanes(clean.accumulators, rewritten.accumulators)) begin
        fail($sformatf("%s: trim accumulators of the first update differ with the CARRIER write", name));
      end
      if (clean.code !== rewritten.code) begin
        fail($sformatf("%s: first trim_code %h with the CARRIER write, %h without", name, rewritten.code,
                       clean.code));
      end
    end
  endtask

  // ==========================================================================
  // Trim setting written during the combine
  // ==========================================================================

  localparam int WELL_BEFORE = -1000;
  localparam int WELL_AFTER = 60;

  // Variant a writes TRIM_SHIFT 24 to 26, variant b clears the trim polarity
  task automatic trim_run(bit polarity, int offset, output logic [11:0] accumulators [LANES]);
    logic [31:0] control;
    int          edge_index;
    int          capture;
    int          landing;
    int          start;
    logic [47:0] code;
    fresh_start();
    configure(input_word, 24, TRACK_SHIFT);
    control = polarity ? (ENABLE | POLARITY) : ENABLE;
    plan_loop(control, 1, offset, edge_index, capture);
    if (polarity) begin
      timed_write(REG_CONTROL, ENABLE, edge_index, landing);
    end else begin
      timed_write(REG_TRIM_SHIFT, 32'd26, edge_index, landing);
    end
    if (landing - commit_of(capture, 1) != offset) begin
      fail($sformatf("write at %s, planned at %s", at_k(landing - commit_of(capture, 1)), at_k(offset)));
    end
    strobe_after(capture, commit_of(capture, 1) + 2 + 64, start, code);
    if (start != commit_of(capture, 1) + 2) begin
      fail($sformatf("loop commit's trim_stb at %0d, expected %0d", start, commit_of(capture, 1) + 2));
    end
    while (cycle < commit_of(capture, 1) + WELL_AFTER + 8) begin
      @(posedge clk);
    end
    read_accumulators(accumulators);
    valid_from = 1 << 30;
  endtask

  task automatic test_trim_setting(bit polarity, int first, int last);
    logic [11:0] new_steps [LANES];
    logic [11:0] old_steps [LANES];
    logic [11:0] swept [LANES];
    string       name;
    int          new_seen;
    int          old_seen;
    int          mixed;

    name = polarity ? "trim_setting b" : "trim_setting a";
    watchdog_cycles = cycle + (last - first + 3) * 5000;
    input_word = carrier_word(655.0);
    $display("NOTE %s: %s, written from %s to %s", name,
             polarity ? "TRIM_SHIFT 24, trim polarity set, then cleared" : "TRIM_SHIFT 24, then 26", at_k(first),
             at_k(last));
    trim_run(polarity, WELL_BEFORE, new_steps);
    trim_run(polarity, WELL_AFTER, old_steps);
    $display("NOTE %s: new setting (write at %s): accumulators %s", name, at_k(WELL_BEFORE), lane_list(new_steps));
    $display("NOTE %s: old setting (write at %s): accumulators %s", name, at_k(WELL_AFTER), lane_list(old_steps));
    if (same_lanes(new_steps, old_steps)) begin
      fail("both settings give the same trim steps, the case shows nothing");
      return;
    end

    new_seen = 0;
    old_seen = 0;
    mixed = 0;
    for (int offset = first; offset <= last; offset++) begin
      trim_run(polarity, offset, swept);
      if (same_lanes(swept, new_steps)) begin
        new_seen++;
        $display("NOTE %s: write at %s: new setting in all eight lanes", name, at_k(offset));
      end else if (same_lanes(swept, old_steps)) begin
        old_seen++;
        $display("NOTE %s: write at %s: old setting in all eight lanes", name, at_k(offset));
      end else begin
        string lanes;
        lanes = "";
        for (int p = 0; p < LANES; p++) begin
          if (swept[p] !== new_steps[p] && swept[p] !== old_steps[p]) begin
            lanes = {lanes, $sformatf(" %0d", p)};
          end
        end
        mixed++;
        $display("NOTE %s: write at %s: accumulators %s, neither setting (lanes%s match neither)", name, at_k(offset),
                 lane_list(swept), lanes);
        fail($sformatf("write at %s: trim steps formed with neither setting alone", at_k(offset)));
      end
    end
    $display("NOTE %s: %0d writes gave the new setting, %0d the old, %0d neither", name, new_seen, old_seen, mixed);
    if (new_seen == 0 || old_seen == 0) begin
      fail($sformatf("the sweep from %s to %s does not cross the cycle that takes the setting", at_k(first),
                     at_k(last)));
    end
  endtask

  // ==========================================================================
  // TRACK_SHIFT written during the frequency step
  // ==========================================================================

  localparam int TRACK_OLD = 15;
  localparam int TRACK_NEW = 8;
  localparam int TRACK_OFFSET = 150;

  typedef struct packed {
    logic [31:0] estimate;
    logic        lock;
  } track_result_t;

  // The estimate moves first at the second loop commit, which is the one
  // that the write is placed round
  task automatic track_run(int offset, output track_result_t result);
    logic [31:0] status;
    int          edge_index;
    int          capture;
    int          landing;
    fresh_start();
    configure(carrier_word(655.0), TRIM_SHIFT, TRACK_OLD);
    plan_loop(ENABLE, 2, offset, edge_index, capture);
    timed_write(REG_TRACK_SHIFT, 32'(TRACK_NEW), edge_index, landing);
    if (landing - commit_of(capture, 2) != offset) begin
      fail($sformatf("write at %s, planned at %s", at_k(landing - commit_of(capture, 2)), at_k(offset)));
    end
    while (cycle < commit_of(capture, 2) + WELL_AFTER + 8) begin
      @(posedge clk);
    end
    read_reg(REG_ESTIMATE, result.estimate);
    read_reg(REG_STATUS, status);
    result.lock = status[1];
    if (status[31:16] !== 16'd3) begin
      fail($sformatf("STATUS %h after the second loop commit, expected a commit count of 3", status));
    end
    valid_from = 1 << 30;
  endtask

  task automatic test_track_shift(int first, int last);
    track_result_t old_shift;
    track_result_t new_shift;
    track_result_t swept;
    logic [31:0]   programmed;
    int            new_seen;
    int            old_seen;
    int            neither;

    watchdog_cycles = cycle + (last - first + 3) * 7500;
    programmed = carrier_word(655.0);
    input_word = programmed + 32'(TRACK_OFFSET);
    $display("NOTE track_shift: CARRIER %h, input %0d above it, TRACK_SHIFT %0d then %0d, written from %s to %s",
             programmed, TRACK_OFFSET, TRACK_OLD, TRACK_NEW, at_k(first), at_k(last));
    track_run(WELL_AFTER, old_shift);
    track_run(WELL_BEFORE, new_shift);
    $display("NOTE track_shift: old shift (write at %s): ESTIMATE CARRIER%s, lock %b", at_k(WELL_AFTER),
             plus($signed(old_shift.estimate - programmed)), old_shift.lock);
    $display("NOTE track_shift: new shift (write at %s): ESTIMATE CARRIER%s, lock %b", at_k(WELL_BEFORE),
             plus($signed(new_shift.estimate - programmed)), new_shift.lock);
    if (old_shift.estimate == new_shift.estimate) begin
      fail("both shifts give the same estimate, the case shows nothing");
      return;
    end

    new_seen = 0;
    old_seen = 0;
    neither = 0;
    for (int offset = first; offset <= last; offset++) begin
      string seen;
      track_run(offset, swept);
      if (swept == new_shift) begin
        new_seen++;
        seen = "new shift";
      end else if (swept == old_shift) begin
        old_seen++;
        seen = "old shift";
      end else begin
        neither++;
        seen = "neither shift";
        fail($sformatf("write at %s: ESTIMATE CARRIER%s lock %b, neither shift's", at_k(offset),
                       plus($signed(swept.estimate - programmed)), swept.lock));
      end
      $display("NOTE track_shift: write at %s: ESTIMATE CARRIER%s, lock %b, %s", at_k(offset),
               plus($signed(swept.estimate - programmed)), swept.lock, seen);
    end
    $display("NOTE track_shift: %0d writes gave the new shift, %0d the old, %0d neither", new_seen, old_seen, neither);
    if (new_seen == 0 || old_seen == 0) begin
      fail($sformatf("the sweep from %s to %s does not cross the cycle that takes the shift", at_k(first),
                     at_k(last)));
    end
  endtask

  // ==========================================================================
  // Start while a bin set is broadcast
  // ==========================================================================

  // Ready precedes the first capture by a few cycles, and a broadcast takes
  // 32, so no read of this start's ready may come earlier than this
  localparam int READY_LEAD = 40;

  // Enable lands in cycle landing with every sample valid. Returns the cycles
  // from the landing to the first capture, read from the first loop commit's
  // trim_stb, and the first cycle at which a STATUS read saw ready.
  task automatic watch_start(int landing, int first_strobe, output int delay, output int ready_seen);
    logic [31:0] words [$];
    int          taken;
    int          strobe;
    logic [47:0] code;
    ready_seen = -1;
    while (ready_seen < 0 && cycle < landing + 3000) begin
      read_regs_at(REG_STATUS, 1, 0, words, taken);
      if (words[0][0] === 1'b1) begin
        ready_seen = landing_of(taken) - 1;
      end
    end
    strobe_after(first_strobe, landing + 3000 + update_cycles(), strobe, code);
    delay = (strobe < 0) ? -1 : capture_of_strobe(strobe) - landing;
  endtask

  task automatic clean_start(output int delay, output int ready_at);
    int edge_index;
    int landing;
    fresh_start();
    configure(carrier_word(655.0), TRIM_SHIFT, TRACK_SHIFT);
    sample_origin = cycle;
    valid_from = cycle;
    edge_index = edge_for(fab_edge + 8, 0);
    timed_write(REG_CONTROL, ENABLE, edge_index, landing);
    watch_start(landing, landing, delay, ready_at);
    ready_at = ready_at - landing;
    $display("NOTE ready_broadcast: clean start: first capture %0d cycles after the enable, ready read %0d after it",
             delay, ready_at);
    if (delay < 0) begin
      fail("no loop commit after a clean start");
      finish_run();
    end
  endtask

  function automatic void judge_start(string what, int reference, int delay, int ready_at);
    $display("NOTE ready_broadcast: %s: first capture %0d cycles after the enable, ready read %0d after it %s",
             what, delay, ready_at, $sformatf("(clean start %0d)", reference));
    if (delay < reference) begin
      fail($sformatf("%s: first capture %0d cycles after the enable, a clean start takes %0d", what, delay,
                     reference));
    end
    if (ready_at < reference - READY_LEAD) begin
      fail($sformatf("%s: STATUS.ready read 1 %0d cycles after the enable, a clean start takes %0d", what,
                     ready_at, reference));
    end
  endfunction

  // Variant a: the loop stops at a commit whose set is then broadcast, and
  // is started again offset cycles after that commit
  task automatic restart_after_commit(int reference, int offset);
    logic [31:0] status;
    int          edge_index;
    int          capture;
    int          landing;
    int          delay;
    int          ready_at;
    fresh_start();
    configure(carrier_word(655.0), TRIM_SHIFT, TRACK_SHIFT);
    plan_loop(ENABLE, 1, offset, edge_index, capture);
    while (cycle < capture + 16) begin
      @(posedge clk);
    end
    write_reg(REG_CONTROL, 32'd0);
    write_reg(REG_CARRIER, carrier_word(700.0));
    read_reg(REG_STATUS, status);
    if (status[15:8] === 8'd0 || status[15:8] === 8'd2) begin
      fail($sformatf("no update running after the capture start, STATUS %h", status));
    end
    timed_write(REG_CONTROL, ENABLE, edge_index, landing);
    watch_start(landing, commit_of(capture, 1) + 3, delay, ready_at);
    judge_start($sformatf("enable at %s", at_k(landing - commit_of(capture, 1))), reference, delay, ready_at - landing);
  endtask

  // Variant b: the loop is stopped while in init and started again offset
  // cycles from where a clean start's first capture would come
  task automatic restart_in_broadcast(int reference, int offset);
    logic [31:0] status;
    int          edge_index;
    int          first;
    int          landing;
    int          delay;
    int          ready_at;
    fresh_start();
    configure(carrier_word(655.0), TRIM_SHIFT, TRACK_SHIFT);
    sample_origin = cycle;
    valid_from = cycle;
    edge_index = edge_for(fab_edge + 8, 0);
    timed_write(REG_CONTROL, ENABLE, edge_index, first);
    read_reg(REG_STATUS, status);
    if (status[15:8] !== 8'd1) begin
      fail($sformatf("STATUS %h after the enable, expected init", status));
    end
    write_reg(REG_CONTROL, 32'd0);
    edge_index = edge_for(fab_edge + 8, first + reference + offset);
    timed_write(REG_CONTROL, ENABLE, edge_index, landing);
    watch_start(landing, landing, delay, ready_at);
    judge_start($sformatf("second enable %0d cycles after the first", landing - first), reference, delay,
                ready_at - landing);
  endtask

  task automatic test_ready_broadcast(bit second_start, int first, int last, int step);
    int reference;
    int ready_at;
    watchdog_cycles = cycle + ((last - first) / step + 2) * 9000;
    clean_start(reference, ready_at);
    for (int offset = first; offset <= last; offset += step) begin
      if (second_start) begin
        restart_in_broadcast(reference, offset);
      end else begin
        restart_after_commit(reference, offset);
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test;
    string variant;
    int    first;
    int    last;
    int    step;
    note_cycles = 1'b1;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "a";
    end
    if (variant != "a" && variant != "b") begin
      fail($sformatf("+variant=%s is neither a nor b", variant));
      finish_run();
    end
    wait_port_ready();
    @(posedge clk);
    settled = 1'b1;
    $display("NOTE test %s variant %s, clk %0d ps, fab_clk %0d ps", test, variant, period_ps, FAB_PERIOD_PS);
    read_id();

    case (test)
      "host_commit": begin
        test_host_commit();
      end
      "carrier_first_set": begin
        test_carrier_first_set();
      end
      "trim_setting": begin
        if (!$value$plusargs("first=%d", first)) first = -175;
        if (!$value$plusargs("last=%d", last)) last = -105;
        test_trim_setting(variant == "b", first, last);
      end
      "track_shift": begin
        if (!$value$plusargs("first=%d", first)) first = -150;
        if (!$value$plusargs("last=%d", last)) last = -80;
        test_track_shift(first, last);
      end
      "ready_broadcast": begin
        if (variant == "b") begin
          if (!$value$plusargs("first=%d", first)) first = -40;
          if (!$value$plusargs("last=%d", last)) last = -4;
          if (!$value$plusargs("step=%d", step)) step = 4;
        end else begin
          if (!$value$plusargs("first=%d", first)) first = 1;
          if (!$value$plusargs("last=%d", last)) last = 31;
          if (!$value$plusargs("step=%d", step)) step = 6;
        end
        if (step < 1) begin
          fail($sformatf("+step=%0d, the sweep needs a step of 1 or more", step));
          finish_run();
        end
        test_ready_broadcast(variant == "b", first, last, step);
      end
      default: begin
        fail($sformatf("+test=%s is none of host_commit, carrier_first_set, trim_setting, track_shift, ready_broadcast",
                       test));
      end
    endcase
    finish_run();
  end

endmodule
