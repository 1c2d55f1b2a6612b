// ============================================================================
// ical_adjacent_tb.sv   Host commit swept round the loop's last commit
// ============================================================================

`timescale 1ns/1ps

module ical_adjacent_tb;

  `include "ical_bench_host.svh"

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Every sample is valid from cycle valid_from on, so the capture starts there
  int          valid_from = 1 << 30;
  logic [31:0] adc_random = 32'h2545_f491;

  always @(negedge clk) begin
    adc_valid = (cycle >= valid_from);
    for (int p = 0; p < LANES; p++) begin
      adc_random = xorshift(adc_random);
      adc_data[12*p +: 12] = adc_valid ? adc_random[27:16] : 12'd0;
    end
  end

  // ==========================================================================
  // Design figures
  // ==========================================================================

  // First valid sample of a capture on adc_data to its update's trim_stb:
  // one cycle to the tile pins, an update to the commit, two to the pin
  function automatic int capture_to_strobe();
    return 1 + update_cycles() + 2;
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
    host_commit_delay(mark, taken, measured);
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
    logic [31:0] status;
    logic [17:0] coefs [32];
    logic [11:0] accumulators [LANES];
    logic [47:0] code_before;
    logic [47:0] code_staged;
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
    draw_staged(32'h1357_9bdf ^ 32'(offset + 7), coefs, accumulators);
    if (code_of(accumulators) == code_before) begin
      accumulators[0] = accumulators[0] ^ 12'h040;
    end
    code_staged = code_of(accumulators);
    write_staged(coefs, accumulators);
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
    check_staged($sformatf("offset %0d: ", offset), coefs, accumulators);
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

    // Reset and calibration take about 300 cycles, each offset about 4,500
    watchdog_cycles = 2000 + 6000 * (last - first + 1);
    wait_port_ready();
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
