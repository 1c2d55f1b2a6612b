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
  // 1 ps step of the simulation. A register read begins at the first
  // coefficient, so that its words are coefficient and trim words and
  // unmapped addresses, which all read 0 after the reset. A snapshot read
  // begins inside lane 4's snapshot and runs on into lane 5's; its words are
  // not compared, since the memories hold no capture. The bound is
  // read_num N / read_den + read_offset, rounded down.
  localparam logic [15:0] SNAPSHOT_START = 16'h19EA;

  string read_kind = "";
  int    read_num = 0;
  int    read_den = 0;
  int    read_offset = 0;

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
    logic [15:0] address;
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
    bound = (read_num * count) / read_den + read_offset;
    address = (read_kind == "snapshot") ? SNAPSHOT_START : REG_COEF;
    phases = period_ps / common_divisor(period_ps, FAB_PERIOD_PS);
    for (int read = 0; read < phases; read++) begin
      target = fab_edge + 2;
      while (covered.exists(edge_phase(target))) begin
        target++;
      end
      covered[edge_phase(target)] = 1'b1;
      read_timed(address, count, target, words, latency);
      if (beat_edge != target) begin
        fail($sformatf("read header taken at fab_clk edge %0d, offered for %0d", beat_edge, target));
      end
      if (read_kind == "register") begin
        foreach (words[i]) begin
          if (words[i] !== 32'd0) begin
            fail($sformatf("register word %0d from %h reads %h after the reset", i, address, words[i]));
          end
        end
      end
      shortest = (latency < shortest) ? latency : shortest;
      longest = (latency > longest) ? latency : longest;
      at_bound += (latency == bound);
    end
    $display("READ %s %0d word(s): %0d to %0d fab_clk cycles, header to last beat, %0d reads, %0d at the bound %0d",
             read_kind, count, shortest, longest, phases, at_bound, bound);
    if (longest > bound) begin
      fail($sformatf("%s read of %0d word(s) took %0d fab_clk cycles, over the bound %0d", read_kind, count, longest,
                     bound));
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

  // One run measures either the bin-word start (+bin_first) or the reads of
  // one kind (+read_kind=register or snapshot) for N = +read_first to
  // +read_last, against the bound +read_num N / +read_den + +read_offset.
  initial begin
    int bin_first;
    int read_first;
    int read_last;
    watchdog_cycles = 200000000;
    wait_port_ready();
    if ($value$plusargs("bin_first=%d", bin_first)) begin
      $display("NOTE clk %0d ps, fab_clk %0d ps, bound K + %0d", period_ps, FAB_PERIOD_PS, bin_first);
      measure_bin_start(bin_first);
    end else if ($value$plusargs("read_kind=%s", read_kind) && $value$plusargs("read_first=%d", read_first) &&
                 $value$plusargs("read_last=%d", read_last) && $value$plusargs("read_num=%d", read_num) &&
                 $value$plusargs("read_den=%d", read_den) && $value$plusargs("read_offset=%d", read_offset)) begin
      if (!(read_kind inside {"register", "snapshot"}) || read_den < 1 || read_first < 1 || read_last > 256 ||
          read_first > read_last) begin
        fail($sformatf("read_kind %s, N %0d to %0d, bound over %0d: none of these can be measured", read_kind,
                       read_first, read_last, read_den));
        finish_run();
      end
      $display("NOTE clk %0d ps, fab_clk %0d ps, %s reads of %0d to %0d words, bound %0d N / %0d + %0d", period_ps,
               FAB_PERIOD_PS, read_kind, read_first, read_last, read_num, read_den, read_offset);
      for (int count = read_first; count <= read_last; count++) begin
        measure_reads(count);
      end
    end else begin
      fail("give +bin_first, or +read_kind, +read_first, +read_last, +read_num, +read_den and +read_offset");
    end
    finish_run();
  end

endmodule
