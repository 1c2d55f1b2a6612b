// ============================================================================
// ical_latency_tb.sv   Read latency and the tracker's bin-word start
// ============================================================================

`timescale 1ns/1ps

module ical_latency_tb;

  `include "ical_bench_host.svh"

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam logic [31:0] CARRIER = 32'h1c71_c71d;
  localparam logic [31:0] WINDOW = 32'h0010_0000;

  localparam int COMMITS = 3;

  // ==========================================================================
  // Samples
  // ==========================================================================

  bit          samples_on = 1'b0;
  logic [31:0] adc_random = 32'h2545_f491;

  always @(negedge clk) begin
    adc_valid = samples_on;
    for (int p = 0; p < LANES; p++) begin
      adc_random = xorshift(adc_random);
      adc_data[12*p +: 12] = samples_on ? adc_random[27:16] : 12'd0;
    end
  end

  // ==========================================================================
  // Read latency
  // ==========================================================================

  // Each read goes alone, with the sequencer stopped, and the header edges
  // take once each phase of fab_clk to clk that the two periods give at the
  // 1 ps step of the simulation. The coefficient words read back 0 after the
  // reset. The bound is read_halves N / 2 + read_offset, rounded down.
  int read_halves = 0;
  int read_offset = 0;

  // Time from fab_clk edge index to the clk edge before it, in ps
  function automatic longint edge_phase(int index);
    return fab_edge_ps(index) % period_ps;
  endfunction

  // A read header offered for fab_clk edge first_edge. Returns the words and
  // the fabric cycles from the header's handshake to the last beat's.
  task automatic read_timed(logic [15:0] address, int count, int first_edge, output logic [31:0] words [$],
                            output int latency);
    int taken;
    last_edge = -1;
    read_regs_at(address, count, first_edge, words, taken);
    latency = last_edge - beat_edge;
  endtask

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
      read_timed(REG_COEF, count, target, words, latency);
      if (beat_edge != target) begin
        fail($sformatf("read header taken at fab_clk edge %0d, offered for %0d", beat_edge, target));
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
    watchdog_cycles = 2000000;
    if (!$value$plusargs("bin_first=%d", bin_first) || !$value$plusargs("read_halves=%d", read_halves) ||
        !$value$plusargs("read_offset=%d", read_offset)) begin
      fail("give the figures to hold: +bin_first, +read_halves and +read_offset");
      finish_run();
    end
    wait_port_ready();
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
