// ============================================================================
// ical_tb.sv   Self-checking top-level testbench of ical_top
// ============================================================================

`timescale 1ns/1ps

module ical_tb;

  import ical_tb_pkg::*;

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
  // Clocks
  // ==========================================================================

  // The high phase is rounded to the picosecond and the low phase takes the
  // rest, so the period is exact at a 1 ps resolution.
  real     period_ns = 0.941;
  realtime clk_high;
  realtime clk_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("NOTE no +period_ns given, clk runs at %0.3f ns", period_ns);
    end
    clk_high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low = period_ns - clk_high;
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  // Fabric clock at 4 ns, started at an odd offset to clk
  initial begin
    #1.317;
    forever begin
      fab_clk = 1'b1;
      #2.0;
      fab_clk = 1'b0;
      #2.0;
    end
  end

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string test_name = "";
  int    errors = 0;
  string first_error = "";
  int    cyc = 0;
  int    fcyc = 0;
  bit    settled = 1'b0;
  int    watchdog_cycles = 200000;
  bit    trace = 1'b0;
  logic  trace_ready = 1'b0;
  logic  trace_valid = 1'b0;

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 25) begin
      $display("MISMATCH cycle %0d: %s", cyc, message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (cyc > watchdog_cycles) begin
        $display("BENCH FAIL watchdog: %s hung at cycle %0d", test_name, cyc);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  // One entry more than a case may use, which must stay unfilled
  logic [96:0]  stim [0:MAX_CYCLES];
  logic [128:0] expect_cor [0:MAX_CYCLES];
  logic [128:0] seen_cor [0:MAX_CYCLES];
  logic [79:0]  expect_trim [0:MAX_COMMITS];
  logic [575:0] coef_line [0:MAX_COMMITS];
  logic [32:0]  config_beat [0:MAX_BEATS];
  logic [32:0]  post_beat [0:MAX_BEATS];
  logic [32:0]  expect_post [0:MAX_BEATS];
  logic [32:0]  stage_beat [0:MAX_BEATS];
  logic [63:0]  event_line [0:MAX_EVENTS];
  logic [31:0]  meta [0:15];

  int stim_len = 0;
  int trim_count = 0;
  int post_count = 0;
  int response_count = 0;
  int event_count = 0;
  int config_count = 0;
  int stage_count = 0;
  int coef_count = 0;

  // Arrays are filled with ones before they are read, so the entries that a
  // file did not reach can be told apart. A file holds exactly the lines
  // that meta.hex announces when the last of them is filled and the next is
  // not.
  function automatic bit length_ok(string file, int count, bit last_filled, bit next_empty);
    if (!last_filled || !next_empty) begin
      fail($sformatf("%s does not hold the %0d lines that meta.hex gives", file, count));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Beats of config.hex or stage.hex, up to the first unfilled entry at a
  // packet boundary
  function automatic int packet_file_beats(bit stage);
    int          count;
    logic [32:0] beat;
    count = 0;
    forever begin
      beat = stage ? stage_beat[count] : config_beat[count];
      if (count >= MAX_BEATS || beat === '1) begin
        return count;
      end
      do begin
        beat = stage ? stage_beat[count] : config_beat[count];
        if (beat === '1) begin
          fail($sformatf("%s ends inside a packet", stage ? "stage.hex" : "config.hex"));
          return count;
        end
        count++;
      end while (!beat[32] && count < MAX_BEATS);
    end
  endfunction

  function automatic bit load_case(string name);
    string dir;
    bit    ok;
    dir = {"tests/cases/", name, "/"};
    foreach (meta[i]) begin
      meta[i] = '1;
    end
    $readmemh({dir, "meta.hex"}, meta);
    if (meta[6] === '1) begin
      fail({"case files missing or incomplete: ", dir, "meta.hex"});
      return 1'b0;
    end
    stim_len = int'(meta[0]);
    trim_count = int'(meta[1]);
    post_count = int'(meta[2]);
    response_count = int'(meta[3]);
    event_count = int'(meta[4]);
    if (stim_len <= 0 || stim_len > MAX_CYCLES || trim_count > MAX_COMMITS ||
        post_count > MAX_BEATS || response_count > MAX_BEATS || event_count > MAX_EVENTS) begin
      fail($sformatf("case %s sizes out of range: meta %0d %0d %0d %0d %0d",
                     name, stim_len, trim_count, post_count, response_count, event_count));
      return 1'b0;
    end

    foreach (stim[i]) begin
      stim[i] = '1;
      expect_cor[i] = '1;
    end
    foreach (expect_trim[i]) begin
      expect_trim[i] = '1;
      coef_line[i] = '1;
    end
    foreach (config_beat[i]) begin
      config_beat[i] = '1;
      stage_beat[i] = '1;
      post_beat[i] = '1;
      expect_post[i] = '1;
    end
    foreach (event_line[i]) begin
      event_line[i] = '1;
    end

    $readmemh({dir, "stim.hex"}, stim);
    $readmemh({dir, "expect_cor.hex"}, expect_cor);
    $readmemh({dir, "expect_trim.hex"}, expect_trim);
    $readmemh({dir, "coefs.hex"}, coef_line);
    $readmemh({dir, "config.hex"}, config_beat);
    $readmemh({dir, "post.hex"}, post_beat);
    $readmemh({dir, "expect_post.hex"}, expect_post);
    $readmemh({dir, "events.hex"}, event_line);
    $readmemh({dir, "stage.hex"}, stage_beat);

    ok = length_ok("stim.hex", stim_len, stim[stim_len - 1] !== '1, stim[stim_len] === '1);
    ok &= length_ok("expect_cor.hex", stim_len, expect_cor[stim_len - 1] !== '1, expect_cor[stim_len] === '1);
    ok &= length_ok("expect_trim.hex", trim_count, trim_count == 0 || expect_trim[trim_count - 1] !== '1,
                    expect_trim[trim_count] === '1);
    ok &= length_ok("coefs.hex", trim_count, trim_count == 0 || coef_line[trim_count - 1] !== '1,
                    coef_line[trim_count] === '1);
    ok &= length_ok("post.hex", post_count, post_count == 0 || post_beat[post_count - 1] !== '1,
                    post_beat[post_count] === '1);
    ok &= length_ok("expect_post.hex", response_count,
                    response_count == 0 || expect_post[response_count - 1] !== '1,
                    expect_post[response_count] === '1);
    ok &= length_ok("events.hex", event_count, event_count == 0 || event_line[event_count - 1] !== '1,
                    event_line[event_count] === '1);
    coef_count = trim_count;
    config_count = packet_file_beats(1'b0);
    stage_count = packet_file_beats(1'b1);
    return ok && errors == 0;
  endfunction

  // ==========================================================================
  // Configuration written by the case
  // ==========================================================================

  logic [31:0]  shadow_value [0:63];
  bit           shadow_written [0:63];
  logic [575:0] shadow_staged = '0;
  int           config_host_commits = 0;

  // Follows the write packets of config.hex as the interface specification, section 3, reads them
  task automatic parse_config();
    int          remaining;
    logic [15:0] address;
    bit          in_write;
    bit          dropping;
    logic [31:0] data;
    foreach (shadow_written[i]) begin
      shadow_written[i] = 1'b0;
      shadow_value[i] = '0;
    end
    in_write = 1'b0;
    dropping = 1'b0;
    remaining = 0;
    address = '0;
    for (int i = 0; i < config_count; i++) begin
      data = config_beat[i][31:0];
      if (dropping) begin
        dropping = !config_beat[i][32];
      end else if (!in_write) begin
        if (data[31:30] == 2'b01 && !config_beat[i][32]) begin
          in_write = 1'b1;
          remaining = int'(data[23:16]) + 1;
          address = data[15:0];
        end else begin
          dropping = !config_beat[i][32];
        end
      end else begin
        if (address < 64) begin
          shadow_value[address] = data;
          shadow_written[address] = 1'b1;
        end
        if (address >= REG_COEF && address < REG_COEF + 32) begin
          shadow_staged[18*(address - REG_COEF) +: 18] = data[17:0];
        end
        if (address == REG_CONTROL && data[2] && !data[0]) begin
          config_host_commits++;
        end
        address++;
        remaining--;
        if (config_beat[i][32]) begin
          in_write = 1'b0;
        end else if (remaining == 0) begin
          in_write = 1'b0;
          dropping = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // Each reset is held for a number of its own clock cycles, driven at the
  // falling edge so that it is settled at the next rising edge.
  int cmp_reset_hold = 64;
  int fab_reset_hold = 24;
  int cmp_fall [0:31];
  int cmp_rise [0:31];
  realtime cmp_fall_time;
  int cmp_resets = 1;
  int fab_resets = 1;
  int fab_low_edges = 0;
  int fab_high_edges = 0;

  initial begin
    cmp_fall[0] = 0;
    cmp_rise[0] = 1 << 30;
    cmp_fall_time = 0.0;
  end

  function automatic bit in_compute_reset(int cycle);
    for (int i = 0; i < cmp_resets; i++) begin
      if (cycle >= cmp_fall[i] && cycle < cmp_rise[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A sample in flight when a reset falls, or driven just after it rises,
  // may be lost. One driven while the pin is low must be.
  function automatic bit near_compute_reset(int cycle, int settle);
    for (int i = 0; i < cmp_resets; i++) begin
      if (cycle >= cmp_fall[i] - 14 && cycle < cmp_rise[i] + settle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Sample port
  // ==========================================================================

  typedef enum int {ADC_IDLE, ADC_CASE, ADC_MARKER, ADC_RANDOM, ADC_SWEEP, ADC_PATTERN} adc_mode_t;

  adc_mode_t    adc_mode = ADC_IDLE;
  int           stim_base = 1 << 30;
  int           event_next = 0;
  logic [96:0]  adc_history [0:63];
  adc_mode_t    mode_history [0:63];
  int           marker_base = 0;
  logic [31:0]  adc_random = 32'h2545_f491;
  int           adc_valid_pct = 90;
  int           sweep_code = 0;

  // Repeatable capture: 256 valid samples from pattern_base, invalid ones
  // before and after
  int           pattern_base = 1 << 30;
  logic [31:0]  pattern_state = '0;
  logic [95:0]  pattern_sample [0:255];

  // Coefficients for the random sample mode, switching at a host commit
  logic [575:0] random_old = '0;
  logic [575:0] random_new = '0;
  int           random_switch = 1 << 30;
  bit           random_commit_armed = 1'b0;
  logic [575:0] random_staged = '0;
  int           random_checked = 0;

  // Marker values of the latency measurement
  function automatic logic [11:0] marker_value(int lane);
    return 12'(256 + 96 * lane);
  endfunction

  always @(negedge clk) begin
    int t;

    // Stimulus and events
    case (adc_mode)
      ADC_CASE: begin
        t = cyc - stim_base;
        if (t >= 0 && t < stim_len) begin
          {adc_valid, adc_data} = stim[t];
          while (event_next < event_count && int'(event_line[event_next][63:32]) <= t) begin
            if (int'(event_line[event_next][63:32]) < t) begin
              fail($sformatf("event %0d at cycle %0d could not be placed", event_next,
                             int'(event_line[event_next][63:32])));
            end
            start_event(event_next);
            event_next++;
          end
        end else begin
          adc_valid = 1'b0;
        end
      end
      ADC_MARKER: begin
        adc_valid = 1'b1;
        for (int p = 0; p < LANES; p++) begin
          adc_data[12*p +: 12] = (cyc == marker_base + 3 * p) ? marker_value(p) : 12'd0;
        end
      end
      ADC_RANDOM: begin
        adc_random = xorshift(adc_random);
        adc_valid = (adc_random % 100) < adc_valid_pct;
        for (int p = 0; p < LANES; p++) begin
          adc_random = xorshift(adc_random);
          case (adc_random[3:0])
            4'd0: adc_data[12*p +: 12] = 12'h800;
            4'd1: adc_data[12*p +: 12] = 12'h7ff;
            default: adc_data[12*p +: 12] = adc_random[27:16];
          endcase
        end
      end
      ADC_SWEEP: begin
        adc_valid = 1'b1;
        for (int p = 0; p < LANES; p++) begin
          adc_data[12*p +: 12] = 12'(sweep_code + 512 * p);
        end
        sweep_code++;
      end
      ADC_PATTERN: begin
        adc_valid = (cyc >= pattern_base && cyc < pattern_base + 256);
        adc_data = '0;
        if (cyc == pattern_base) begin
          pattern_state = 32'h7f4a_7c15;
        end
        if (adc_valid) begin
          for (int p = 0; p < LANES; p++) begin
            pattern_state = xorshift(pattern_state);
            adc_data[12*p +: 12] = pattern_state[27:16];
          end
          pattern_sample[cyc - pattern_base] = adc_data;
        end
      end
      default: begin
        adc_valid = 1'b0;
        adc_data = '0;
      end
    endcase

    // Compute reset pin
    if (cmp_reset_hold > 0) begin
      if (rst_n !== 1'b0 && cmp_resets < 32) begin
        cmp_fall[cmp_resets] = cyc;
        cmp_rise[cmp_resets] = 1 << 30;
        cmp_resets++;
        cmp_fall_time = $realtime;
        compute_reset_fell();
      end
      rst_n = 1'b0;
      cmp_reset_hold--;
    end else begin
      if (rst_n === 1'b0) begin
        cmp_rise[cmp_resets - 1] = cyc;
      end
      rst_n = 1'b1;
    end

    adc_history[cyc % 64] = {adc_valid, adc_data};
    mode_history[cyc % 64] = adc_mode;
  end

  // ==========================================================================
  // Corrected sample and trim checks
  // ==========================================================================

  int          trim_seen = 0;
  int          trim_cycle_seen [0:MAX_COMMITS-1];
  logic [47:0] trim_code_seen [0:MAX_COMMITS-1];
  int          pre_stim_trims = 0;
  int          other_trims = 0;
  int          other_trim_cycle = 0;
  logic [47:0] last_trim_code;
  bit          trim_code_known = 1'b0;
  int          mismatch_count = 0;
  int          stim_checked = 0;

  function automatic string lane_diff(logic [128:0] got, logic [128:0] want);
    string text;
    text = "";
    if (got[128] !== want[128]) begin
      text = $sformatf(" cor_valid %b expected %b", got[128], want[128]);
    end
    for (int p = 0; p < LANES; p++) begin
      if (got[16*p +: 16] !== want[16*p +: 16]) begin
        text = {text, $sformatf(" lane %0d %h expected %h", p, got[16*p +: 16], want[16*p +: 16])};
      end
    end
    return text;
  endfunction

  always @(posedge clk) begin
    int          t;
    int          sample_cycle;
    logic [96:0] sample;
    logic [128:0] got;
    logic [128:0] want;
    logic [575:0] coefs;

    got = {cor_valid, cor_data};
    sample_cycle = cyc - 12;
    sample = adc_history[(cyc + 52) % 64];

    if (settled) begin
      if (cor_valid === 1'bx || trim_stb === 1'bx || ^trim_code === 1'bx) begin
        fail("cor_valid, trim_stb or trim_code unknown after reset");
      end

      // Samples driven while rst_n was low never come out valid
      if (sample_cycle >= 0 && in_compute_reset(sample_cycle) && cor_valid !== 1'b0) begin
        fail($sformatf("cor_valid high for a sample driven in compute reset (cycle %0d)", sample_cycle));
      end

      // An invalid sample never comes out valid
      if (sample_cycle >= 0 && sample[96] === 1'b0 && cor_valid !== 1'b0) begin
        fail($sformatf("cor_valid high for the invalid sample of cycle %0d", sample_cycle));
      end

      // Case data
      begin
        t = sample_cycle - stim_base;
        if (t >= 0 && t < stim_len) begin
          seen_cor[t] = got;
          stim_checked++;
          want = expect_cor[t];
          if (got !== want) begin
            mismatch_count++;
            if (mismatch_count <= 8) begin
              fail($sformatf("cor at stimulus cycle %0d:%s", t, lane_diff(got, want)));
            end
          end
        end
      end

      // Random samples, checked against the corrector formula
      if (sample_cycle >= 0 && mode_history[(cyc + 52) % 64] inside {ADC_RANDOM, ADC_SWEEP, ADC_PATTERN} &&
          !in_compute_reset(sample_cycle)) begin
        coefs = (sample_cycle >= random_switch) ? random_new : random_old;
        want = {sample[96], correct_all(sample[95:0], coefs)};
        if (near_compute_reset(sample_cycle, 48)) begin
          if (cor_valid === 1'b1 && got !== want) begin
            fail($sformatf("sample of cycle %0d near a reset came out wrong:%s",
                           sample_cycle, lane_diff(got, want)));
          end
        end else if (sample[96]) begin
          random_checked++;
          if (got !== want) begin
            mismatch_count++;
            if (mismatch_count <= 8) begin
              fail($sformatf("random sample of cycle %0d:%s", sample_cycle, lane_diff(got, want)));
            end
          end
        end
      end

      // Trim strobe
      t = cyc - stim_base;
      if (trim_stb === 1'b1) begin
        if (adc_mode == ADC_CASE && t >= 0) begin
          if (trim_seen < trim_count && t == int'(expect_trim[trim_seen][79:48])) begin
            if (trim_code !== expect_trim[trim_seen][47:0]) begin
              fail($sformatf("trim_code %h at commit %0d (cycle %0d), expected %h",
                             trim_code, trim_seen, t, expect_trim[trim_seen][47:0]));
            end
          end else begin
            fail($sformatf("trim_stb in stimulus cycle %0d, not listed (next listed %0d)", t,
                           trim_seen < trim_count ? int'(expect_trim[trim_seen][79:48]) : -1));
          end
          if (trim_seen < MAX_COMMITS) begin
            trim_cycle_seen[trim_seen] = t;
            trim_code_seen[trim_seen] = trim_code;
          end
          trim_seen++;
        end else if (!(adc_mode inside {ADC_RANDOM, ADC_SWEEP, ADC_PATTERN})) begin
          pre_stim_trims++;
        end else begin
          other_trims++;
          other_trim_cycle = cyc;
          if (random_commit_armed) begin
            random_old = (cyc - 3 > random_switch) ? random_new : random_old;
            random_new = random_staged;
            random_switch = cyc - 3;
            random_commit_armed = 1'b0;
          end
        end
        last_trim_code = trim_code;
        trim_code_known = 1'b1;
      end else begin
        if (adc_mode == ADC_CASE && t >= 0 && trim_seen < trim_count &&
            t > int'(expect_trim[trim_seen][79:48])) begin
          fail($sformatf("no trim_stb in stimulus cycle %0d (commit %0d)",
                         int'(expect_trim[trim_seen][79:48]), trim_seen));
          trim_seen++;
        end
        if (trim_code_known && trim_code !== last_trim_code) begin
          if (!near_compute_reset(cyc, 64)) begin
            fail($sformatf("trim_code changed to %h without trim_stb", trim_code));
          end
          last_trim_code = trim_code;
        end
      end
      if (!trim_code_known) begin
        last_trim_code = trim_code;
        trim_code_known = 1'b1;
      end
    end

    cyc <= cyc + 1;
  end

  // ==========================================================================
  // Configuration port: s_axis master
  // ==========================================================================

  typedef struct {
    logic [32:0] beat;
    int          seq;
  } tx_t;

  tx_t         tx_queue [$];
  int          tx_seq_next = 0;
  int          tx_last_accepted = -1;
  int          tx_accepted = 0;
  int          tx_hold_from = 1 << 30;
  bit          tx_taken = 1'b0;
  int          gap_pct = 20;
  logic [31:0] tx_random = 32'h9e37_79b9;

  function automatic int push_beat(logic [32:0] beat);
    tx_t entry;
    entry.beat = beat;
    entry.seq = tx_seq_next;
    tx_seq_next++;
    tx_queue.push_back(entry);
    return entry.seq;
  endfunction

  // ==========================================================================
  // Configuration port: m_axis monitor and response checker
  // ==========================================================================

  localparam int MAX_TAGS = 4096;

  typedef enum int {RSP_PENDING, RSP_DONE, RSP_CUT, RSP_LOST, RSP_DROPPED} rsp_state_t;

  typedef struct {
    int          tag;
    bit          raw;
    logic [15:0] address;
    int          count;
    int          header_seq;
    bit          at_risk;
    bit          in_data;
    int          got;
  } request_t;

  request_t    requests [$];
  rsp_state_t  rsp_state [0:MAX_TAGS-1];
  int          rsp_base [0:MAX_TAGS-1];
  int          rsp_got [0:MAX_TAGS-1];
  logic [31:0] rsp_word [0:65535];
  int          rsp_alloc = 0;
  int          tag_next = 0;

  int          ready_pct = 70;
  bit          ready_forced_low = 1'b0;
  logic [31:0] rx_random = 32'h6a09_e667;
  logic [32:0] offered_beat;
  bit          offered = 1'b0;

  // Compute reset window on the configuration port
  bit          cmp_window_open = 1'b0;
  bit          cmp_ready_closed = 1'b0;
  int          cmp_window_edges = 0;
  int          cmp_ready_closures = 0;
  bit          fab_ready_seen_low = 1'b0;

  function automatic int new_request(bit raw, logic [15:0] address, int count, int header_seq);
    request_t request;
    int       tag;
    tag = tag_next % MAX_TAGS;
    tag_next++;
    if (tag_next > MAX_TAGS && rsp_state[tag] == RSP_PENDING) begin
      fail("more outstanding reads than the response table holds");
    end
    request.tag = tag;
    request.raw = raw;
    request.address = address;
    request.count = count;
    request.header_seq = header_seq;
    request.at_risk = 1'b0;
    request.in_data = 1'b0;
    request.got = 0;
    rsp_state[tag] = RSP_PENDING;
    rsp_base[tag] = rsp_alloc;
    rsp_got[tag] = 0;
    rsp_alloc = (rsp_alloc + count) % 65536;
    requests.push_back(request);
    return tag;
  endfunction

  function automatic void close_request(rsp_state_t state);
    rsp_state[requests[0].tag] = state;
    rsp_got[requests[0].tag] = requests[0].got;
    void'(requests.pop_front());
  endfunction

  function automatic logic [31:0] response_header(request_t request);
    return header(2'b10, request.count, request.address);
  endfunction

  function automatic void take_response_beat(logic [32:0] beat);
    int sent;
    forever begin
      if (requests.size() == 0) begin
        fail($sformatf("unexpected response beat %h", beat));
        return;
      end

      // Raw comparison for the case's post beats
      if (requests[0].raw) begin
        if (beat !== expect_post[requests[0].got]) begin
          fail($sformatf("post response beat %0d is %h, expected %h",
                         requests[0].got, beat, expect_post[requests[0].got]));
        end
        rsp_word[(rsp_base[requests[0].tag] + requests[0].got) % 65536] = beat[31:0];
        requests[0].got++;
        if (requests[0].got == requests[0].count) begin
          close_request(RSP_DONE);
        end
        return;
      end

      // Header, or a lone error beat for a read whose header was not
      // loaded before a compute reset
      if (!requests[0].in_data) begin
        if (beat[31:30] == 2'b11) begin
          if (!requests[0].at_risk) begin
            fail($sformatf("error beat %h for a read of %h not cut by a reset", beat, requests[0].address));
          end else if (beat !== {1'b1, 32'hC000_0000}) begin
            fail($sformatf("lone error beat %h, expected 1c0000000", beat));
          end
          rsp_got[requests[0].tag] = 0;
          close_request(RSP_CUT);
          return;
        end
        if (beat === {1'b0, response_header(requests[0])}) begin
          requests[0].in_data = 1'b1;
          return;
        end
        fail($sformatf("response header %h, expected %h for a read of %0d words at %h",
                       beat, {1'b0, response_header(requests[0])}, requests[0].count,
                       requests[0].address));
        close_request(RSP_CUT);
        return;
      end

      // Data beats. A cut response carries N of them, the words after the
      // cut sent as 0, and a closing error beat with the number sent before
      // the cut.
      if (requests[0].got == requests[0].count) begin
        sent = int'(beat[23:16]);
        if (beat[32] !== 1'b1 || beat[31:30] !== 2'b11 || beat[29:24] !== 6'd0 || beat[15:0] !== 16'd0 ||
            sent >= requests[0].count) begin
          fail($sformatf("cut response of a read at %h ends with %h, not a closing error beat",
                         requests[0].address, beat));
        end else begin
          for (int i = sent; i < requests[0].count; i++) begin
            if (word_of(requests[0].tag, i) !== 32'h0) begin
              fail($sformatf("word %0d of a response cut after %0d words is %h, not 0", i, sent,
                             word_of(requests[0].tag, i)));
              break;
            end
          end
        end
        requests[0].got = sent;
        close_request(RSP_CUT);
        return;
      end
      if (beat[32] && requests[0].got < requests[0].count - 1) begin
        fail($sformatf("tlast on data beat %0d of %0d, read at %h", requests[0].got,
                       requests[0].count, requests[0].address));
        close_request(RSP_CUT);
        return;
      end
      rsp_word[(rsp_base[requests[0].tag] + requests[0].got) % 65536] = beat[31:0];
      requests[0].got++;
      if (requests[0].got == requests[0].count) begin
        if (beat[32]) begin
          close_request(RSP_DONE);
        end else if (!requests[0].at_risk) begin
          fail($sformatf("no tlast on the last data beat, read at %h", requests[0].address));
          close_request(RSP_DONE);
        end
      end
      return;
    end
  endfunction

  // Requests whose header went in before a compute reset can be cut or lost
  function automatic void mark_at_risk();
    for (int i = 0; i < requests.size(); i++) begin
      if (requests[i].raw || requests[i].header_seq <= tx_last_accepted) begin
        requests[i].at_risk = 1'b1;
      end
    end
  endfunction

  // The synchronized reset falls at the second rising edge after the pin,
  // and s_axis_tready must be low 2 clk and 3 fab_clk cycles after that.
  realtime     ready_deadline;
  bit          ready_deadline_armed = 1'b0;

  function automatic void compute_reset_fell();
    mark_at_risk();
    cmp_window_open = 1'b1;
    cmp_ready_closed = 1'b0;
    cmp_window_edges = 0;
    ready_deadline = $realtime + clk_low + 3.0 * period_ns + 12.0;
    ready_deadline_armed = settled;
  endfunction

  // Fabric domain, sampled at the rising edge
  always @(posedge fab_clk) begin
    bit          handshake;
    logic [32:0] beat;

    // Reset pin history
    if (fab_rst_n === 1'b0) begin
      fab_low_edges++;
      fab_high_edges = 0;
    end else begin
      fab_low_edges = 0;
      fab_high_edges++;
    end

    // Ports closed while their logic is in reset
    if (fab_low_edges >= 3) begin
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready not low in fabric reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid not low in fabric reset");
      end
      fab_ready_seen_low = 1'b1;
    end
    if (rst_n === 1'b0 && $realtime - cmp_fall_time > 16.0 * period_ns + 12.0 &&
        settled && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready not low in compute reset");
    end
    if (ready_deadline_armed && $realtime > ready_deadline + 0.01) begin
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready still high %0.1f ns after rst_n fell", $realtime - cmp_fall_time));
      end
      ready_deadline_armed = 1'b0;
    end

    // Compute reset window: open from the fall until the port has closed and
    // reopened. A low tready in the first four edges may be back-pressure
    // from before the reset, so it does not count as the closure.
    if (cmp_window_open) begin
      cmp_window_edges++;
      if (s_axis_tready === 1'b0 && cmp_window_edges > 4) begin
        if (!cmp_ready_closed) begin
          cmp_ready_closures++;
        end
        cmp_ready_closed = 1'b1;
      end else if (cmp_ready_closed && rst_n === 1'b1) begin
        cmp_window_open = 1'b0;
      end
      if (cmp_window_edges > 400) begin
        fail("s_axis_tready did not close and reopen within 400 fabric cycles of a compute reset");
        cmp_window_open = 1'b0;
      end
    end

    if (trace && (s_axis_tready !== trace_ready || m_axis_tvalid !== trace_valid)) begin
      $display("TRACE %0d s_axis_tready %b m_axis_tvalid %b rst_n %b fab_rst_n %b", cyc, s_axis_tready,
               m_axis_tvalid, rst_n, fab_rst_n);
    end
    trace_ready = s_axis_tready;
    trace_valid = m_axis_tvalid;

    // s_axis handshake
    tx_taken = 1'b0;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && tx_queue.size() > 0) begin
      if (trace) begin
        $display("TRACE %0d s_axis %b %h", cyc, s_axis_tlast, s_axis_tdata);
      end
      tx_taken = 1'b1;
      tx_last_accepted = tx_queue[0].seq;
      tx_accepted++;
      if (cmp_window_open) begin
        for (int i = 0; i < requests.size(); i++) begin
          if (requests[i].header_seq == tx_queue[0].seq) begin
            requests[i].at_risk = 1'b1;
          end
        end
      end
    end else if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'bx && settled) begin
      fail("s_axis_tready unknown while tvalid is high");
    end

    // m_axis rules
    handshake = (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1);
    beat = {m_axis_tlast, m_axis_tdata};
    if (settled && fab_high_edges > 3) begin
      if (m_axis_tvalid === 1'bx) begin
        fail("m_axis_tvalid unknown");
      end
      if (offered && m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid fell before the handshake of beat %h", offered_beat));
      end else if (offered && beat !== offered_beat) begin
        fail($sformatf("m_axis beat changed from %h to %h before its handshake", offered_beat, beat));
      end
      if (m_axis_tvalid === 1'b1 && ^beat === 1'bx) begin
        fail($sformatf("m_axis beat %h has unknown bits", beat));
      end
    end
    if (handshake && fab_high_edges > 0) begin
      if (trace) begin
        $display("TRACE %0d m_axis %b %h", cyc, m_axis_tlast, m_axis_tdata);
      end
      take_response_beat(beat);
    end
    offered = (m_axis_tvalid === 1'b1 && !handshake && fab_rst_n === 1'b1);
    offered_beat = beat;

    fcyc <= fcyc + 1;
  end

  // Fabric domain, driven at the falling edge
  always @(negedge fab_clk) begin

    // Fabric reset pin, which resets the master too
    if (fab_reset_hold > 0) begin
      if (fab_rst_n !== 1'b0) begin
        fab_resets++;
        fork
          drop_after_fabric_reset();
        join_none
      end
      fab_rst_n = 1'b0;
      fab_reset_hold--;
    end else begin
      fab_rst_n = 1'b1;
    end

    // s_axis
    if (fab_rst_n === 1'b0) begin
      tx_queue.delete();
      tx_taken = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
    end else begin
      if (tx_taken) begin
        void'(tx_queue.pop_front());
        tx_taken = 1'b0;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid) begin
        tx_random = xorshift(tx_random);
        if (tx_queue.size() > 0 && tx_queue[0].seq < tx_hold_from && (tx_random % 100) >= gap_pct) begin
          s_axis_tvalid = 1'b1;
          {s_axis_tlast, s_axis_tdata} = tx_queue[0].beat;
        end else begin
          s_axis_tlast = 1'b0;
          s_axis_tdata = tx_random;
        end
      end
    end

    // m_axis back-pressure
    rx_random = xorshift(rx_random);
    m_axis_tready = !ready_forced_low && ((rx_random % 100) < ready_pct);
  end

  // Requests cannot outlive the fabric logic that would answer them
  task automatic drop_after_fabric_reset();
    repeat (3) @(posedge fab_clk);
    while (requests.size() > 0) begin
      close_request(RSP_DROPPED);
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // Between a rising edge and the next falling edge, where cyc names the
  // cycle that has just begun and a mode change takes effect in it
  task automatic mid_cycle();
    @(posedge clk);
    #(clk_high / 2.0);
  endtask

  task automatic wait_fabric_running();
    int edges;
    edges = 0;
    while (fab_rst_n !== 1'b1 || fab_reset_hold > 0) begin
      @(negedge fab_clk);
      edges++;
      if (edges > 10000) begin
        fail("fabric reset never released");
        finish_run();
      end
    end
  endtask

  function automatic int queue_read(logic [15:0] address, int count);
    int seq;
    seq = push_beat({1'b1, header(2'b10, count, address)});
    return new_request(1'b0, address, count, seq);
  endfunction

  function automatic void queue_write(logic [15:0] address, logic [31:0] words [$]);
    void'(push_beat({1'b0, header(2'b01, words.size(), address)}));
    for (int i = 0; i < words.size(); i++) begin
      void'(push_beat({i == words.size() - 1, words[i]}));
    end
  endfunction

  task automatic wait_tx_idle(int limit);
    int edges;
    edges = 0;
    while (tx_queue.size() > 0) begin
      @(posedge fab_clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("s_axis did not take %0d queued beats within %0d fabric cycles",
                       tx_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_tag(int tag, int limit);
    int edges;
    edges = 0;
    while (rsp_state[tag] == RSP_PENDING) begin
      @(posedge fab_clk);
      edges++;
      if (edges > limit) begin
        fail($sformatf("no complete response to request %0d within %0d fabric cycles", tag, limit));
        for (int i = 0; i < requests.size(); i++) begin
          if (requests[i].tag == tag) begin
            requests.delete(i);
            break;
          end
        end
        rsp_state[tag] = RSP_LOST;
        return;
      end
    end
  endtask

  // Every outstanding response
  task automatic drain_responses(int limit);
    int edges;
    edges = 0;
    while (requests.size() > 0) begin
      @(posedge fab_clk);
      edges++;
      if (edges > limit) begin
        while (requests.size() > 0) begin
          fail($sformatf("no response to a read of %0d words at %h", requests[0].count,
                         requests[0].address));
          close_request(RSP_LOST);
        end
      end
    end
  endtask

  function automatic logic [31:0] word_of(int tag, int index);
    return rsp_word[(rsp_base[tag] + index) % 65536];
  endfunction

  task automatic read_regs(logic [15:0] address, int count, output logic [31:0] words [$]);
    int tag;
    words = {};
    tag = queue_read(address, count);
    wait_tag(tag, 4000 + 8 * count);
    if (rsp_state[tag] != RSP_DONE) begin
      fail($sformatf("read of %0d words at %h not answered in full", count, address));
      for (int i = 0; i < count; i++) begin
        words.push_back('x);
      end
      return;
    end
    for (int i = 0; i < count; i++) begin
      words.push_back(word_of(tag, i));
    end
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    read_regs(address, 1, words);
    value = words[0];
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    logic [31:0] words [$];
    words = {value};
    queue_write(address, words);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] value, logic [31:0] mask, string what);
    logic [31:0] got;
    read_reg(address, got);
    if ((got & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, got, value, mask));
    end
  endtask

  // Active coefficients of all lanes, as the corrector's packed layout
  task automatic read_coefs(output logic [575:0] coefs);
    logic [31:0] words [$];
    read_regs(REG_COEF, 32, words);
    coefs = '0;
    for (int i = 0; i < 32; i++) begin
      coefs[18*i +: 18] = words[i][17:0];
      if (words[i] !== {{14{words[i][17]}}, words[i][17:0]}) begin
        fail($sformatf("coefficient register %h reads %h, not sign-extended", REG_COEF + i, words[i]));
      end
    end
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  int engines = 0;

  task automatic start_design();
    int edges;
    wait (cmp_reset_hold == 0 && fab_reset_hold == 0);
    wait_clk(4);
    edges = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge fab_clk);
      edges++;
      if (edges > 2000) begin
        fail("s_axis_tready still low 2000 fabric cycles after both resets");
        finish_run();
      end
    end
    settled = 1'b1;
    $display("NOTE configuration port open %0d fabric cycles after reset", edges);
  endtask

  task automatic read_id();
    logic [31:0] id;
    read_reg(REG_ID, id);
    if (id[31:16] !== 16'h1CA1) begin
      fail($sformatf("ID reads %h, expected 1CA1 in 31:16", id));
    end
    engines = int'(id[3:0]);
    if (engines < 2 || engines > 4) begin
      fail($sformatf("ID gives ENGINES = %0d, outside 2 to 4", engines));
    end
    if (errors > 0) begin
      finish_run();
    end
  endtask

  // ==========================================================================
  // Latency
  // ==========================================================================

  int lane_latency [0:LANES-1];
  int valid_latency = -1;

  // One marker sample per lane, staggered by three cycles, on a zero input.
  // The loop is off, so the marker is the only change at the output.
  task automatic measure_latency();
    logic [15:0] base_value [0:LANES-1];
    int          start;
    adc_mode = ADC_IDLE;
    wait_clk(40);
    mid_cycle();
    marker_base = cyc + 40;
    start = cyc;
    adc_mode = ADC_MARKER;
    foreach (lane_latency[p]) begin
      lane_latency[p] = -1;
    end
    valid_latency = -1;
    while (cyc < marker_base + 80) begin
      @(posedge clk);
      if (valid_latency < 0 && cor_valid === 1'b1) begin
        valid_latency = cyc - start;
      end
      for (int p = 0; p < LANES; p++) begin
        if (cyc == marker_base + 3 * p) begin
          base_value[p] = cor_data[16*p +: 16];
        end else if (cyc > marker_base + 3 * p && lane_latency[p] < 0 &&
                     cor_data[16*p +: 16] !== base_value[p]) begin
          lane_latency[p] = cyc - (marker_base + 3 * p);
        end
      end
    end
    mid_cycle();
    adc_mode = ADC_IDLE;
    wait_clk(20);
    for (int p = 0; p < LANES; p++) begin
      if (lane_latency[p] < 0) begin
        fail($sformatf("marker of lane %0d never reached cor_data", p));
      end
    end
    $display("NOTE lane latency %0d %0d %0d %0d %0d %0d %0d %0d, valid latency %0d",
             lane_latency[0], lane_latency[1], lane_latency[2], lane_latency[3],
             lane_latency[4], lane_latency[5], lane_latency[6], lane_latency[7], valid_latency);
  endtask

  // ==========================================================================
  // Case events
  // ==========================================================================

  int snapshot_tag [0:MAX_EVENTS-1];

  int traffic_threads = 0;

  task automatic start_event(int index);
    logic [7:0]  kind;
    logic [23:0] argument;
    logic [31:0] control;
    int          generation;
    kind = event_line[index][31:24];
    argument = event_line[index][23:0];
    snapshot_tag[index] = -1;
    case (kind)
      8'd1: begin
        snapshot_tag[index] = queue_read(REG_SNAPSHOT + 16'(512 * argument[10:8]) +
                                         16'(2 * argument[7:0]), 1);
      end
      8'd2: begin
        for (int i = 0; i < stage_count; i++) begin
          void'(push_beat(stage_beat[i]));
        end
        control = shadow_value[REG_CONTROL] | 32'h4;
        void'(push_beat({1'b0, header(2'b01, 1, REG_CONTROL)}));
        void'(push_beat({1'b1, control}));
      end
      8'd3: begin
        cmp_reset_hold = int'(argument);
        generation = cmp_resets + 1;
        traffic_threads++;
        fork
          compute_reset_traffic(index, generation);
        join_none
      end
      8'd4: begin
        fab_reset_hold = int'(argument);
        generation = fab_resets + 1;
        traffic_threads++;
        fork
          fabric_reset_traffic(index, generation);
        join_none
      end
      default: begin
        fail($sformatf("event %0d has unknown kind %0d", index, kind));
      end
    endcase
  endtask

  // ==========================================================================
  // Traffic around resets
  // ==========================================================================

  int cut_checks = 0;
  int first_access_checks = 0;

  // A read presented from the moment the port closes is taken in the first
  // cycle that the port is open again, and must be answered in full.
  task automatic first_access_after_compute_reset(int generation, logic [15:0] address, int count,
                                                  output int tag);
    int edges;
    while (cmp_resets < generation) begin
      @(negedge clk);
    end
    edges = 0;
    while (!cmp_ready_closed && edges < 400) begin
      @(posedge fab_clk);
      edges++;
    end
    tag = queue_read(address, count);
    first_access_checks++;
  endtask

  task automatic first_access_after_fabric_reset(int generation, logic [15:0] address, int count,
                                                 output int tag);
    while (fab_resets < generation) begin
      @(negedge fab_clk);
    end
    wait_fabric_running();
    tag = queue_read(address, count);
    first_access_checks++;
  endtask

  // Case runs: a long read is held under back-pressure across the reset
  int long_read_tag [0:MAX_EVENTS-1];

  task automatic hold_response_before(int index);
    int event_cycle;
    int tag;
    event_cycle = int'(event_line[index][63:32]);
    tag = -1;
    while (cyc < stim_base + event_cycle - 240) begin
      @(posedge clk);
    end
    wait_fabric_running();
    tag = queue_read(16'h0100, 64);
    long_read_tag[index] = tag;
    while (cyc < stim_base + event_cycle - 120) begin
      @(posedge clk);
    end
    ready_forced_low = 1'b1;
  endtask

  task automatic compute_reset_traffic(int index, int generation);
    int          tag;
    logic [31:0] original;
    int          long_tag;
    first_access_after_compute_reset(generation, REG_ID, 1, tag);
    wait_clk(40);
    ready_forced_low = 1'b0;
    long_tag = long_read_tag[index];
    wait_tag(tag, 4000);
    if (rsp_state[tag] != RSP_DONE) begin
      fail("the first read after a compute reset was not answered");
    end else if (word_of(tag, 0) !== (32'h1CA1_0000 | 32'(engines))) begin
      fail($sformatf("the first read after a compute reset gave %h", word_of(tag, 0)));
    end
    if (long_tag >= 0) begin
      wait_tag(long_tag, 4000);
      if (rsp_state[long_tag] == RSP_CUT) begin
        cut_checks++;
        $display("NOTE compute reset cut a response after %0d data beats, ended by an error beat",
                 rsp_got[long_tag]);
      end else begin
        fail($sformatf("the response held across a compute reset was not cut (state %0d)",
                       rsp_state[long_tag]));
      end
    end

    // A write after the reset takes effect and is undone again
    read_reg(REG_WINDOW, original);
    write_reg(REG_WINDOW, original ^ 32'h00A5_A5A5);
    expect_reg(REG_WINDOW, original ^ 32'h00A5_A5A5, '1, "write after compute reset");
    write_reg(REG_WINDOW, original);
    expect_reg(REG_WINDOW, original, '1, "restore after compute reset");
    traffic_threads--;
  endtask

  task automatic fabric_reset_traffic(int index, int generation);
    int          tag;
    logic [31:0] words [$];
    first_access_after_fabric_reset(generation, REG_ID, 1, tag);
    ready_forced_low = 1'b0;
    wait_tag(tag, 4000);
    if (rsp_state[tag] != RSP_DONE || word_of(tag, 0)[31:16] !== 16'h1CA1) begin
      fail("the first read after a fabric reset was not answered with the ID");
    end
    if (long_read_tag[index] >= 0 && rsp_state[long_read_tag[index]] == RSP_PENDING) begin
      fail("a response survived a fabric reset");
    end

    // The compute registers keep what the configuration wrote
    if (shadow_written[REG_CONTROL]) begin
      expect_reg(REG_CONTROL, shadow_value[REG_CONTROL] & ~32'h4, 32'h3b, "CONTROL after fabric reset");
    end
    read_regs(REG_STEP_SHIFT, 7, words);
    for (int i = 0; i < 7; i++) begin
      if (16'(REG_STEP_SHIFT + i) != 16'h0007 && shadow_written[REG_STEP_SHIFT + i] &&
          words[i] !== (register_mask(16'(REG_STEP_SHIFT + i)) & shadow_value[REG_STEP_SHIFT + i])) begin
        fail($sformatf("register %h reads %h after a fabric reset, configured %h",
                       REG_STEP_SHIFT + i, words[i], shadow_value[REG_STEP_SHIFT + i]));
      end
    end
    traffic_threads--;
  endtask

  // Implemented bits of the read-write registers
  function automatic logic [31:0] register_mask(logic [15:0] address);
    case (address)
      REG_CONTROL: return 32'h0000_003b;
      REG_STEP_SHIFT: return 32'h3f3f_3f3f;
      REG_TRIM_SHIFT: return 32'h0000_003f;
      REG_TRACK_SHIFT: return 32'h0000_001f;
      REG_MAG_THRESH: return 32'h0003_ffff;
      REG_CARRIER: return 32'hffff_ffff;
      REG_WINDOW: return 32'hffff_ffff;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // ==========================================================================
  // Case runs
  // ==========================================================================

  logic [575:0] start_coefs;

  task automatic run_case();
    logic [31:0] status;
    int          polls;
    bit          enabled;

    if (!load_case(test_name)) begin
      finish_run();
    end
    watchdog_cycles = stim_len + 60000;
    parse_config();
    foreach (long_read_tag[i]) begin
      long_read_tag[i] = -1;
    end
    start_design();

    if (test_name == "workload") begin
      measure_latency();
    end
    read_id();
    if (engines != int'(meta[5])) begin
      fail($sformatf("case %s was generated for ENGINES = %0d, the design has %0d",
                     test_name, meta[5], engines));
    end

    // Configuration, then wait for ready
    for (int i = 0; i < config_count; i++) begin
      void'(push_beat(config_beat[i]));
    end
    wait_tx_idle(20000);
    enabled = shadow_written[REG_CONTROL] && shadow_value[REG_CONTROL][0];
    polls = 0;
    forever begin
      read_reg(REG_STATUS, status);
      if (errors > 0) begin
        finish_run();
      end
      if ((!enabled || status[0] === 1'b1) && status[2] === 1'b0) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS %h: ready or host commit never settled", status));
        finish_run();
      end
      wait_fab(16);
    end
    read_coefs(start_coefs);
    if (config_host_commits > 0) begin
      if (start_coefs !== shadow_staged) begin
        fail("active coefficients after the configuration differ from the staged ones");
      end
    end else if (start_coefs !== '0) begin
      fail("active coefficients are not 0 after reset");
    end

    // Stimulus
    foreach (snapshot_tag[i]) begin
      snapshot_tag[i] = -1;
    end
    for (int i = 0; i < event_count; i++) begin
      if (event_line[i][31:24] == 8'd3 || event_line[i][31:24] == 8'd4) begin
        fork
          automatic int index = i;
          hold_response_before(index);
        join_none
      end
    end
    mid_cycle();
    stim_base = cyc + 2;
    event_next = 0;
    adc_mode = ADC_CASE;
    $display("NOTE %s: %0d stimulus cycles from cycle %0d, %0d commits expected",
             test_name, stim_len, stim_base, trim_count);
    while (cyc < stim_base + stim_len + 64) begin
      @(posedge clk);
    end
    while (traffic_threads > 0) begin
      @(posedge fab_clk);
      if (cyc > stim_base + stim_len + 40000) begin
        fail("traffic around a reset did not finish");
        break;
      end
    end
    ready_forced_low = 1'b0;

    // Post reads
    wait_tx_idle(20000);
    drain_responses(8000);
    if (post_count > 0) begin
      int tag;
      tag = -1;
      for (int i = 0; i < post_count; i++) begin
        void'(push_beat(post_beat[i]));
      end
      if (response_count > 0) begin
        tag = new_request(1'b1, 16'h0, response_count, -1);
        wait_tag(tag, 20000 + 8 * response_count);
      end
      wait_tx_idle(20000);
    end
    wait_fab(400);
    status_after_post();

    final_case_checks();
    finish_run();
  endtask

  // The post reads cleared the saturation flag, and the loop waits in a
  // capture, so STATUS reads the same again with bit 3 clear.
  task automatic status_after_post();
    int          i;
    int          count;
    logic [15:0] address;
    logic [31:0] status;
    i = 0;
    while (i < response_count) begin
      if (expect_post[i][31:30] != 2'b10) begin
        fail($sformatf("expect_post.hex line %0d is not a response header", i));
        return;
      end
      count = int'(expect_post[i][23:16]) + 1;
      address = expect_post[i][15:0];
      if (address <= REG_STATUS && int'(address) + count > int'(REG_STATUS)) begin
        read_reg(REG_STATUS, status);
        if (status !== (expect_post[i + 1 + int'(REG_STATUS - address)][31:0] & ~32'h8)) begin
          fail($sformatf("STATUS reads %h after the post reads, which gave %h", status,
                         expect_post[i + 1 + int'(REG_STATUS - address)][31:0]));
        end
        return;
      end
      i = i + 1 + count;
    end
  endtask

  // ==========================================================================
  // Commit analysis
  // ==========================================================================

  // Coefficients in force for the sample of stimulus cycle t
  function automatic logic [575:0] coefs_at(int t);
    logic [575:0] coefs;
    coefs = start_coefs;
    for (int k = 0; k < trim_count && k < coef_count; k++) begin
      if (int'(expect_trim[k][79:48]) - 3 <= t) begin
        coefs = coef_line[k];
      end
    end
    for (int i = 1; i < cmp_resets; i++) begin
      if (cmp_fall[i] - stim_base <= t) begin
        coefs = '0;
        for (int k = 0; k < trim_count && k < coef_count; k++) begin
          if (int'(expect_trim[k][79:48]) - 3 <= t && int'(expect_trim[k][79:48]) > cmp_fall[i] - stim_base) begin
            coefs = coef_line[k];
          end
        end
      end
    end
    return coefs;
  endfunction

  function automatic bit excluded_sample(int t);
    for (int i = 1; i < cmp_resets; i++) begin
      if (t + stim_base >= cmp_fall[i] - 14 && t + stim_base < cmp_rise[i] + 64) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string lane_list(bit [LANES-1:0] lanes);
    string text;
    int    first;
    text = "";
    first = -1;
    for (int p = 0; p <= LANES; p++) begin
      if (p < LANES && lanes[p]) begin
        if (first < 0) begin
          first = p;
        end
      end else if (first >= 0) begin
        if (text.len() > 0) begin
          text = {text, ","};
        end
        if (p - 1 == first) begin
          text = {text, $sformatf("%0d", first)};
        end else begin
          text = {text, $sformatf("%0d-%0d", first, p - 1)};
        end
        first = -1;
      end
    end
    return text;
  endfunction

  int formula_mismatches = 0;
  int snapshot_checks = 0;

  task automatic commit_analysis();
    int           switch_sample;
    int           low;
    int           high;
    int           last_old [0:LANES-1];
    int           first_new [0:LANES-1];
    bit [LANES-1:0] changed;
    bit [LANES-1:0] on_time;
    bit [LANES-1:0] bounded;
    logic [575:0] old_coefs;
    logic [575:0] new_coefs;
    logic [15:0]  old_y;
    logic [15:0]  new_y;
    logic [15:0]  seen_y;
    logic [11:0]  x;
    string        detail;

    // Every valid sample against the formula, between commits
    for (int t = 0; t < stim_len; t++) begin
      if (stim[t][96] && seen_cor[t][128] === 1'b1 && !excluded_sample(t)) begin
        new_coefs = coefs_at(t);
        for (int p = 0; p < LANES; p++) begin
          x = stim[t][12*p +: 12];
          if (seen_cor[t][16*p +: 16] !== correct(x, new_coefs[72*p +: 72])) begin
            formula_mismatches++;
            if (formula_mismatches <= 4) begin
              fail($sformatf("sample %0d lane %0d: cor %h, formula with the listed coefficients gives %h",
                             t, p, seen_cor[t][16*p +: 16], correct(x, new_coefs[72*p +: 72])));
            end
          end
        end
      end
    end

    for (int k = 0; k < trim_count && k < coef_count; k++) begin
      switch_sample = int'(expect_trim[k][79:48]) - 3;
      old_coefs = coefs_at(switch_sample - 1);
      new_coefs = coef_line[k];
      low = (k == 0) ? 0 : int'(expect_trim[k-1][79:48]) - 3;
      high = (k + 1 < trim_count) ? int'(expect_trim[k+1][79:48]) - 3 : stim_len;
      changed = '0;
      on_time = '0;
      bounded = '0;
      for (int p = 0; p < LANES; p++) begin
        last_old[p] = -1;
        first_new[p] = -1;
        changed[p] = (old_coefs[72*p +: 72] !== new_coefs[72*p +: 72]);
        for (int t = (low < 0 ? 0 : low); t < high && t < stim_len; t++) begin
          if (!stim[t][96] || seen_cor[t][128] !== 1'b1 || excluded_sample(t)) begin
            continue;
          end
          x = stim[t][12*p +: 12];
          old_y = correct(x, old_coefs[72*p +: 72]);
          new_y = correct(x, new_coefs[72*p +: 72]);
          seen_y = seen_cor[t][16*p +: 16];
          if (old_y === new_y) begin
            continue;
          end
          if (seen_y === new_y) begin
            if (first_new[p] < 0) begin
              first_new[p] = t;
            end
          end else if (seen_y === old_y) begin
            last_old[p] = t;
          end
        end
        if (changed[p]) begin
          on_time[p] = (first_new[p] == switch_sample);
          bounded[p] = (first_new[p] >= switch_sample || first_new[p] < 0) && last_old[p] < switch_sample &&
                       (first_new[p] < 0 || last_old[p] < first_new[p]);
        end
      end

      // One line per commit, with the sample index in each lane
      detail = "";
      for (int p = 0; p < LANES; p++) begin
        if (changed[p] && !on_time[p]) begin
          detail = {detail, $sformatf(" lane %0d old to sample %0d, new from sample %0d;",
                                      p, last_old[p], first_new[p])};
        end
      end
      if (changed == '0) begin
        $display("COMMIT %0d sample %0d lanes none changed", k, switch_sample);
      end else if (on_time == changed) begin
        $display("COMMIT %0d sample %0d lanes %s equal%s", k, switch_sample, lane_list(changed),
                 changed == '1 ? "" : $sformatf(", lanes %s unchanged", lane_list(~changed)));
      end else if (bounded == changed) begin
        $display("COMMIT %0d sample %0d lanes %s equal, old and new tie around it in%s", k, switch_sample,
                 lane_list(changed), detail);
      end else begin
        $display("COMMIT %0d sample %0d lanes differ:%s", k, switch_sample, detail);
        fail($sformatf("commit %0d did not take effect on sample %0d in every lane", k, switch_sample));
      end
    end
  endtask

  // ==========================================================================
  // Final checks of a case run
  // ==========================================================================

  task automatic final_case_checks();
    int           interval;
    int           longest;
    int           latency_max;
    int           latency_min;
    logic [575:0] previous;
    longint       sum_before;
    longint       sum_after;
    int           capture;
    int           run;
    int           event_cycle;
    int           word;
    int           lane;
    logic [31:0]  want;

    if (stim_checked < stim_len) begin
      fail($sformatf("only %0d of %0d stimulus cycles were checked", stim_checked, stim_len));
    end
    if (trim_seen != trim_count) begin
      fail($sformatf("%0d commits seen, %0d listed", trim_seen, trim_count));
    end
    if (pre_stim_trims != config_host_commits) begin
      fail($sformatf("%0d trim strobes before the stimulus, the configuration has %0d host commits",
                     pre_stim_trims, config_host_commits));
    end
    if (mismatch_count > 8) begin
      $display("NOTE %0d corrected-sample mismatches in all", mismatch_count);
    end

    commit_analysis();

    // Loop commits keep the eight-lane sum of every coefficient
    for (int k = 1; k < trim_count && k < coef_count; k++) begin
      bit host;
      host = 1'b0;
      for (int i = 0; i < event_count; i++) begin
        if ((event_line[i][31:24] == 8'd2 || event_line[i][31:24] == 8'd3) &&
            int'(event_line[i][63:32]) < int'(expect_trim[k][79:48]) &&
            int'(event_line[i][63:32]) >= int'(expect_trim[k-1][79:48])) begin
          host = 1'b1;
        end
      end
      if (host) begin
        continue;
      end
      previous = coef_line[k-1];
      for (int j = 0; j < 4; j++) begin
        sum_before = 0;
        sum_after = 0;
        for (int p = 0; p < LANES; p++) begin
          sum_before += sext18(previous[72*p + 18*j +: 18]);
          sum_after += sext18(coef_line[k][72*p + 18*j +: 18]);
        end
        if (sum_before != sum_after) begin
          fail($sformatf("commit %0d moves the lane sum of c%0d from %0d to %0d", k, j, sum_before, sum_after));
        end
      end
    end

    // Snapshot reads return the captured sample's low half
    for (int i = 0; i < event_count; i++) begin
      if (event_line[i][31:24] != 8'd1) begin
        continue;
      end
      if (snapshot_tag[i] < 0 || rsp_state[snapshot_tag[i]] != RSP_DONE) begin
        fail($sformatf("snapshot read of event %0d not answered", i));
        continue;
      end
      event_cycle = int'(event_line[i][63:32]);
      lane = int'(event_line[i][10:8]);
      word = int'(event_line[i][7:0]);
      capture = 0;
      for (int k = 0; k < trim_count; k++) begin
        if (int'(expect_trim[k][79:48]) <= event_cycle) begin
          capture = int'(expect_trim[k][79:48]) - 3;
        end
      end
      run = 0;
      for (int t = capture; t < stim_len && run < 256; t++) begin
        if (stim[t][96]) begin
          if (run == 0) begin
            capture = t;
          end
          run++;
        end else begin
          run = 0;
        end
      end
      if (run < 256 || capture + 255 + 12 > event_cycle) begin
        fail($sformatf("snapshot read of event %0d at cycle %0d does not fall after a whole capture",
                       i, event_cycle));
        continue;
      end
      want = snapshot_low(stim[capture + word][12*lane +: 12]);
      snapshot_checks++;
      if (word_of(snapshot_tag[i], 0) !== want) begin
        fail($sformatf("snapshot lane %0d word %0d reads %h, sample %0d gives %h", lane, word,
                       word_of(snapshot_tag[i], 0), capture + word, want));
      end
    end

    // Trim codes of the second Nyquist zone stay off the ends
    if (test_name == "nyquist") begin
      for (int k = 0; k < trim_seen && k < MAX_COMMITS; k++) begin
        for (int p = 0; p < LANES; p++) begin
          if (trim_code_seen[k][6*p +: 6] == 6'd0 || trim_code_seen[k][6*p +: 6] == 6'd63) begin
            fail($sformatf("trim code of lane %0d at commit %0d reached %0d", p, k,
                           trim_code_seen[k][6*p +: 6]));
          end
        end
      end
    end

    // Reset runs must have exercised the port rules
    if (test_name == "reset_compute" && (cmp_resets < 2 || cmp_ready_closures < cmp_resets - 1)) begin
      fail("the compute reset did not close s_axis_tready");
    end
    if (test_name == "reset_fabric" && (fab_resets < 2 || !fab_ready_seen_low)) begin
      fail("no fabric reset was applied");
    end

    $display("NOTE %0d samples compared, %0d commits, %0d snapshot reads, %0d first accesses after reset, %0d cut responses",
             stim_checked, trim_seen, snapshot_checks, first_access_checks, cut_checks);

    // Figures of the workload
    if (test_name == "workload") begin
      longest = 0;
      for (int k = 1; k < trim_seen && k < MAX_COMMITS; k++) begin
        interval = trim_cycle_seen[k] - trim_cycle_seen[k-1];
        if (interval > longest) begin
          longest = interval;
        end
      end
      if (trim_seen < 2) begin
        fail("fewer than two commits in the workload");
      end else begin
        $display("FIGURE update_cycles %0d", longest);
      end
      $display("FIGURE engines %0d", engines);
      latency_max = 0;
      latency_min = 1 << 30;
      for (int p = 0; p < LANES; p++) begin
        latency_max = (lane_latency[p] > latency_max) ? lane_latency[p] : latency_max;
        latency_min = (lane_latency[p] < latency_min) ? lane_latency[p] : latency_min;
      end
      if (latency_min >= 0) begin
        $display("FIGURE latency_cycles %0d", latency_max);
        $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
      end
      if (valid_latency != latency_max) begin
        fail($sformatf("cor_valid latency %0d differs from the data latency %0d", valid_latency, latency_max));
      end
    end
  endtask

  // ==========================================================================
  // Configuration port run
  // ==========================================================================

  function automatic logic [31:0] sext_word(logic [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // Staged coefficients of a host commit, with the extremes in lanes 0 and 7
  function automatic logic [575:0] test_coefs(int seed);
    logic [575:0] coefs;
    logic [31:0]  state;
    state = 32'h1357_9bdf ^ 32'(seed);
    for (int i = 0; i < 32; i++) begin
      state = xorshift(state);
      coefs[18*i +: 18] = 18'(int'(state[13:0]) - 8192);
    end
    coefs[18*0 +: 18] = 18'h1ffff;
    coefs[18*1 +: 18] = 18'h20000;
    coefs[18*30 +: 18] = 18'h20000;
    coefs[18*31 +: 18] = 18'h1ffff;
    return coefs;
  endfunction

  task automatic host_commit_during_samples(logic [575:0] coefs, logic [95:0] accumulators,
                                            logic [31:0] control);
    logic [31:0]  words [$];
    logic [575:0] active;
    logic [575:0] prior;
    int           strobes;
    logic [47:0]  want_code;

    read_coefs(prior);
    words = {};
    for (int i = 0; i < 32; i++) begin
      words.push_back(sext_word(coefs[18*i +: 18]));
    end
    queue_write(REG_COEF, words);
    words = {};
    for (int p = 0; p < LANES; p++) begin
      words.push_back({{20{accumulators[12*p+11]}}, accumulators[12*p +: 12]});
    end
    queue_write(REG_TRIM, words);

    // Staging alone changes nothing that is active
    read_coefs(active);
    if (active !== prior) begin
      fail("staged coefficient writes reached the active coefficients without a commit");
    end

    // Host commit with the loop stopped
    random_staged = coefs;
    random_commit_armed = 1'b1;
    strobes = other_trims;
    write_reg(REG_CONTROL, control | 32'h4);
    wait_tx_idle(2000);
    wait_fab(60);
    expect_reg(REG_STATUS, 32'h0, 32'h5, "STATUS after a host commit, loop stopped");
    if (other_trims != strobes + 1) begin
      fail($sformatf("%0d trim strobes for one host commit", other_trims - strobes));
    end
    want_code = '0;
    for (int p = 0; p < LANES; p++) begin
      want_code[6*p +: 6] = trim_code_of(accumulators[12*p +: 12]);
    end
    if (last_trim_code !== want_code) begin
      fail($sformatf("trim_code %h after the host commit, expected %h", last_trim_code, want_code));
    end
    read_coefs(active);
    if (active !== coefs) begin
      fail("active coefficients differ from the staged ones after a host commit");
    end
    read_regs(REG_TRIM, 8, words);
    for (int p = 0; p < LANES; p++) begin
      if (words[p] !== {{20{accumulators[12*p+11]}}, accumulators[12*p +: 12]}) begin
        fail($sformatf("trim accumulator %0d reads %h, staged %h", p, words[p], accumulators[12*p +: 12]));
      end
    end
    expect_reg(REG_CONTROL, control, '1, "CONTROL reads the host commit bit as 0");
  endtask

  // Rounding ties of the corrector in every lane. With c0 = 32 the half sits
  // in bit 16 of the accumulator and c2 x2 alone fills bits 15:0, so a code
  // whose x2 term has a single bit set decides the tie by that bit of the
  // sticky OR. c2 = 1 reaches every bit but 13, c2 = 2 every bit but 0 and 14.
  task automatic rounding_sweep();
    logic [575:0] coefs;
    for (int c2 = 1; c2 <= 2; c2++) begin
      for (int p = 0; p < LANES; p++) begin
        coefs[72*p +: 72] = {18'd0, 18'(c2), 18'd0, 18'd32};
      end
      host_commit_during_samples(coefs, '0, 32'h0);
      mid_cycle();
      sweep_code = 0;
      adc_mode = ADC_SWEEP;
      wait_clk(4100);
      mid_cycle();
      adc_mode = ADC_RANDOM;
    end
  endtask

  // STATUS bits 15:8 until they read the given state, or a limit
  task automatic wait_state(logic [7:0] state, int limit, string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_reg(REG_STATUS, status);
      if (status[15:8] === state) begin
        return;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS %h never showed state %0d", what, status, state));
        return;
      end
      wait_fab(8);
    end
  endtask

  // Start and stop of the loop (section 3.3). The coefficient steps are held
  // throughout, so the coefficients in force do not change and the random
  // samples stay checkable.
  task automatic loop_start_stop();
    int          strobes;
    int          edges;
    logic [31:0] accumulators [$];
    logic [31:0] words [$];
    logic [47:0] codes;

    write_reg(REG_MAG_THRESH, 32'h0003_ffff);

    // Enable cleared while the tracker initializes
    strobes = other_trims;
    write_reg(REG_CONTROL, 32'h0000_0039);
    write_reg(REG_CONTROL, 32'h0000_0038);
    wait_state(8'd0, 200, "enable cleared in init");

    // Enable cleared while armed, before any valid sample
    adc_valid_pct = 0;
    write_reg(REG_CONTROL, 32'h0000_0039);
    wait_state(8'd2, 400, "armed without valid samples");
    expect_reg(REG_STATUS, 32'h1, 32'h1, "ready while armed");
    write_reg(REG_CONTROL, 32'h0000_0038);
    wait_state(8'd0, 200, "enable cleared while armed");
    if (other_trims != strobes) begin
      fail("a commit without a capture");
    end

    // Enable cleared during an update: it runs to its commit, then stops.
    // These two updates measure with a threshold of 0 and hold only the
    // coefficients. A trim shift of 63 rounds every trim step to 0, and a
    // track shift of 0 moves the estimate by the whole phase error, which
    // the window must bound.
    read_regs(REG_TRIM, 8, accumulators);
    codes = last_trim_code;
    write_reg(REG_MAG_THRESH, 32'h0);
    write_reg(REG_TRIM_SHIFT, 32'd63);
    write_reg(REG_TRACK_SHIFT, 32'd0);
    adc_valid_pct = 100;
    write_reg(REG_CONTROL, 32'h0000_0009);
    edges = 0;
    while (other_trims == strobes && edges < 3000) begin
      @(posedge fab_clk);
      edges++;
    end
    if (other_trims != strobes + 1) begin
      fail("no loop commit within 3000 fabric cycles of enable");
    end
    wait_fab(200);
    write_reg(REG_CONTROL, 32'h0000_0008);
    wait_tx_idle(1000);
    wait_fab(2000);
    if (other_trims != strobes + 2) begin
      fail($sformatf("%0d commits after enable was cleared during an update, expected 1",
                     other_trims - strobes - 1));
    end
    wait_state(8'd0, 200, "enable cleared during an update");
    adc_valid_pct = 90;

    read_regs(REG_TRIM, 8, words);
    foreach (words[p]) begin
      if (words[p] !== accumulators[p]) begin
        fail($sformatf("trim accumulator %0d moved from %h to %h with a trim shift of 63", p, accumulators[p],
                       words[p]));
      end
    end
    if (last_trim_code !== codes) begin
      fail($sformatf("trim codes moved from %h to %h with a trim shift of 63", codes, last_trim_code));
    end
    read_regs(REG_CARRIER, 3, words);
    if (longint'(words[2]) < longint'(words[0]) - longint'(words[1]) ||
        longint'(words[2]) > longint'(words[0]) + longint'(words[1])) begin
      fail($sformatf("ESTIMATE %h outside CARRIER %h and WINDOW %h", words[2], words[0], words[1]));
    end
  endtask

  task automatic run_axi();
    logic [31:0]  words [$];
    logic [31:0]  value;
    logic [31:0]  register_value [0:15];
    int           tags [$];
    int           tag;
    logic [575:0] coefs;
    int           accepted;

    watchdog_cycles = 400000;
    start_design();
    read_id();

    // Corrected samples run against the formula for the whole run
    read_coefs(coefs);
    random_old = coefs;
    random_new = coefs;
    mid_cycle();
    adc_mode = ADC_RANDOM;

    // Read-write registers in one packet, read back in one packet
    register_value[3] = 32'h0A15_2B07;
    register_value[4] = 32'h0000_0025;
    register_value[5] = 32'h0000_0013;
    register_value[6] = 32'h0002_A5C3;
    register_value[7] = 32'hFFFF_FFFF;
    register_value[8] = 32'h1234_5679;
    register_value[9] = 32'h0003_0D40;
    words = {};
    for (int a = 3; a <= 9; a++) begin
      words.push_back(register_value[a]);
    end
    queue_write(REG_STEP_SHIFT, words);
    write_reg(REG_CONTROL, 32'h0000_003A);
    read_regs(REG_CONTROL, 11, words);
    if (words[0] !== 32'h0000_003A) begin
      fail($sformatf("CONTROL reads %h after writing 3A", words[0]));
    end
    if (words[1][0] !== 1'b0) begin
      fail("STATUS.ready set with the loop disabled");
    end
    for (int a = 3; a <= 9; a++) begin
      value = (a == 7) ? 32'h0 : register_value[a];
      if (words[a-1] !== value) begin
        fail($sformatf("register %h reads %h, expected %h", a, words[a-1], value));
      end
    end
    if (words[9] !== register_value[8]) begin
      fail($sformatf("ESTIMATE reads %h, CARRIER was written %h", words[9], register_value[8]));
    end

    // Read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    write_reg(REG_ESTIMATE, 32'h0BAD_0BAD);
    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after a write");
    expect_reg(REG_ESTIMATE, register_value[8], '1, "ESTIMATE after a write");

    // Unmapped addresses read as 0 and ignore writes
    write_reg(16'h0007, 32'h1234_5678);
    write_reg(16'h0100, 32'h1234_5678);
    read_regs(16'h000C, 4, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'h000C + i, words[i]));
    end
    read_regs(16'h0038, 8, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'h0038 + i, words[i]));
    end
    read_regs(16'h00F8, 16, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'h00F8 + i, words[i]));
    end
    read_regs(16'h2000, 8, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'h2000 + i, words[i]));
    end
    read_regs(16'hFFF0, 16, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'hFFF0 + i, words[i]));
    end
    expect_reg(16'h0007, 32'h0, '1, "unmapped 0007 after a write");

    // Longest read
    read_regs(16'h0200, 256, words);
    foreach (words[i]) begin
      if (words[i] !== 32'h0) fail($sformatf("unmapped %h reads %h", 16'h0200 + i, words[i]));
    end

    // Reads follow writes in the stream without waiting
    write_reg(REG_MAG_THRESH, 32'h0000_1111);
    tags.push_back(queue_read(REG_MAG_THRESH, 1));
    write_reg(REG_MAG_THRESH, 32'h0000_2222);
    tags.push_back(queue_read(REG_MAG_THRESH, 1));
    write_reg(REG_MAG_THRESH, 32'h0003_ffff);
    tags.push_back(queue_read(REG_MAG_THRESH, 1));
    foreach (tags[i]) begin
      wait_tag(tags[i], 4000);
    end
    if (word_of(tags[0], 0) !== 32'h1111 || word_of(tags[1], 0) !== 32'h2222 ||
        word_of(tags[2], 0) !== 32'h3ffff) begin
      fail($sformatf("interleaved writes and reads of MAG_THRESH gave %h %h %h",
                     word_of(tags[0], 0), word_of(tags[1], 0), word_of(tags[2], 0)));
    end
    tags = {};

    // Early tlast: two of four words are written
    write_reg(REG_TRIM_SHIFT, 32'h1);
    write_reg(REG_TRACK_SHIFT, 32'h1);
    write_reg(REG_MAG_THRESH, 32'h1);
    void'(push_beat({1'b0, header(2'b01, 4, REG_STEP_SHIFT)}));
    void'(push_beat({1'b0, 32'h0102_0304}));
    void'(push_beat({1'b1, 32'h0000_0005}));
    read_regs(REG_STEP_SHIFT, 4, words);
    if (words[0] !== 32'h0102_0304 || words[1] !== 32'h5 || words[2] !== 32'h1 || words[3] !== 32'h1) begin
      fail($sformatf("early tlast: STEP_SHIFT to MAG_THRESH read %h %h %h %h, expected 01020304 5 1 1",
                     words[0], words[1], words[2], words[3]));
    end

    // A write header with tlast writes nothing
    void'(push_beat({1'b1, header(2'b01, 2, REG_TRIM_SHIFT)}));
    expect_reg(REG_TRIM_SHIFT, 32'h5, '1, "header-only write");

    // Extra beats after the N-th are dropped, CARRIER is not reached
    void'(push_beat({1'b0, header(2'b01, 2, REG_TRACK_SHIFT)}));
    void'(push_beat({1'b0, 32'h0000_0007}));
    void'(push_beat({1'b0, 32'h0000_0777}));
    void'(push_beat({1'b0, 32'hDEAD_BEEF}));
    void'(push_beat({1'b1, 32'hDEAD_BEEF}));
    read_regs(REG_TRACK_SHIFT, 4, words);
    if (words[0] !== 32'h7 || words[1] !== 32'h777 || words[2] !== 32'h0 || words[3] !== register_value[8]) begin
      fail($sformatf("extra beats: TRACK_SHIFT to CARRIER read %h %h %h %h", words[0], words[1], words[2],
                     words[3]));
    end

    // A read header without tlast: the beats up to tlast are dropped
    tag = new_request(1'b0, REG_CARRIER, 1, push_beat({1'b0, header(2'b10, 1, REG_CARRIER)}));
    void'(push_beat({1'b0, header(2'b10, 1, REG_ID)}));
    void'(push_beat({1'b1, 32'h0000_0000}));
    wait_tag(tag, 4000);
    if (word_of(tag, 0) !== register_value[8]) begin
      fail($sformatf("read without tlast gave %h", word_of(tag, 0)));
    end
    expect_reg(REG_CARRIER, register_value[8], '1, "beats after a read header without tlast");

    // Unknown opcodes are dropped up to tlast, reads hidden inside included
    void'(push_beat({1'b0, header(2'b00, 1, REG_CARRIER)}));
    void'(push_beat({1'b0, header(2'b10, 1, REG_ID)}));
    void'(push_beat({1'b1, 32'h0}));
    void'(push_beat({1'b0, header(2'b11, 2, REG_CARRIER)}));
    void'(push_beat({1'b0, 32'h0}));
    void'(push_beat({1'b1, header(2'b10, 1, REG_ID)}));
    void'(push_beat({1'b1, header(2'b00, 1, REG_ID)}));
    expect_reg(REG_CARRIER, register_value[8], '1, "CARRIER after unknown opcodes");

    // Back-pressure on m_axis while reads are queued
    ready_forced_low = 1'b1;
    for (int i = 0; i < 12; i++) begin
      tags.push_back(queue_read((i % 2 == 0) ? REG_STEP_SHIFT : 16'h0300, 16));
    end
    accepted = tx_accepted;
    wait_fab(600);
    $display("NOTE %0d beats taken while m_axis was held for 600 fabric cycles", tx_accepted - accepted);
    ready_forced_low = 1'b0;
    ready_pct = 25;
    foreach (tags[i]) begin
      wait_tag(tags[i], 20000);
      if (rsp_state[tags[i]] != RSP_DONE) begin
        continue;
      end
      for (int w = 0; w < 16; w++) begin
        if (i % 2 == 1) begin
          value = 32'h0;
        end else if (w < 7) begin
          value = (w == 0) ? 32'h0102_0304 : (w == 1) ? 32'h5 : (w == 2) ? 32'h7 : (w == 3) ? 32'h777 :
                  (w == 4) ? 32'h0 : (w == 5) ? register_value[8] : register_value[9];
        end else begin
          continue;
        end
        if (word_of(tags[i], w) !== value) begin
          fail($sformatf("queued read %0d word %0d gave %h, expected %h", i, w, word_of(tags[i], w), value));
        end
      end
    end
    tags = {};
    ready_pct = 70;

    // Host commits with the loop stopped, while samples run
    host_commit_during_samples(test_coefs(1), {12'h7ff, 12'h800, 12'h03f, 12'h040, 12'hfc0, 12'hfbf, 12'h000,
                                               12'h001}, 32'h0000_0002);
    wait_clk(100);
    host_commit_during_samples(test_coefs(2), {12'h000, 12'h123, 12'hedc, 12'h7c0, 12'h83f, 12'h555, 12'haaa,
                                               12'hfff}, 32'h0000_0000);
    wait_clk(100);
    rounding_sweep();

    loop_start_stop();

    drain_responses(4000);
    wait_fab(200);
    if (random_checked < 500) begin
      fail($sformatf("only %0d random samples were checked", random_checked));
    end
    $display("NOTE %0d random samples checked against the corrector formula", random_checked);
    finish_run();
  endtask

  // ==========================================================================
  // Reset run on the configuration port
  // ==========================================================================

  logic [31:0] reset_value [0:15];

  task automatic write_test_values(logic [31:0] salt);
    logic [31:0] words [$];
    words = {};
    for (int a = 3; a <= 9; a++) begin
      words.push_back((32'h2A1B_3C4D ^ salt ^ 32'(a * 32'h0101_0101)) & register_mask(16'(a)));
    end
    queue_write(REG_STEP_SHIFT, words);
  endtask

  function automatic logic [31:0] test_value(logic [31:0] salt, int a);
    return (32'h2A1B_3C4D ^ salt ^ 32'(a * 32'h0101_0101)) & register_mask(16'(a));
  endfunction

  task automatic expect_registers(string what, bit after_reset, logic [31:0] salt);
    logic [31:0] words [$];
    logic [31:0] want;
    read_regs(REG_STEP_SHIFT, 7, words);
    for (int a = 3; a <= 9; a++) begin
      want = after_reset ? reset_value[a] : test_value(salt, a);
      if (a != 7 && words[a-3] !== want) begin
        fail($sformatf("%s: register %h reads %h, expected %h", what, a, words[a-3], want));
      end
    end
  endtask

  // Holds a long read under back-pressure until a beat is offered
  task automatic hold_long_read(output int tag);
    int edges;
    tag = queue_read(REG_STEP_SHIFT, 64);
    ready_forced_low = 1'b0;
    ready_pct = 100;
    edges = 0;
    while (rsp_state[tag] == RSP_PENDING && requests.size() > 0 && requests[0].got < 3) begin
      @(negedge fab_clk);
      edges++;
      if (edges > 4000) begin
        fail("the long read never started");
        break;
      end
    end
    ready_forced_low = 1'b1;
    ready_pct = 70;
    edges = 0;
    while (m_axis_tvalid !== 1'b1 && edges < 200) begin
      @(posedge fab_clk);
      edges++;
    end
    wait_fab(8);
  endtask

  task automatic pulse_compute_reset(int cycles);
    @(negedge clk);
    cmp_reset_hold = cycles;
    while (cmp_reset_hold > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_fabric_reset(int cycles);
    @(posedge fab_clk);
    fab_reset_hold = cycles;
    while (fab_reset_hold > 0) begin
      @(posedge fab_clk);
    end
  endtask

  // Host commit of what was staged before a compute reset
  task automatic staged_before_reset();
    logic [31:0]  words [$];
    logic [575:0] active;
    logic [575:0] staged;
    int           strobes;

    staged = test_coefs(3);
    words = {};
    for (int i = 0; i < 32; i++) begin
      words.push_back(sext_word(staged[18*i +: 18]));
    end
    queue_write(REG_COEF, words);
    words = {32'h7c0, 32'hfffff840, 32'h100, 32'hffffff00, 32'h3c0, 32'hfffffc40, 32'h0c0, 32'hffffff40};
    queue_write(REG_TRIM, words);
    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after staging writes");
    pulse_compute_reset(6);
    wait_fab(60);

    random_staged = '0;
    random_commit_armed = 1'b1;
    strobes = other_trims;
    write_reg(REG_CONTROL, 32'h4);
    wait_tx_idle(2000);
    wait_fab(60);
    if (other_trims != strobes + 1) begin
      fail($sformatf("%0d trim strobes for a host commit after a compute reset", other_trims - strobes));
    end
    if (last_trim_code !== {LANES{6'd32}}) begin
      fail($sformatf("trim_code %h after a host commit of the reset staging, expected all 32", last_trim_code));
    end
    read_coefs(active);
    if (active !== '0) begin
      fail("a host commit after a compute reset took coefficients staged before it");
    end
    read_regs(REG_TRIM, 8, words);
    foreach (words[p]) begin
      if (words[p] !== 32'h0) begin
        fail($sformatf("trim accumulator %0d reads %h after a host commit of the reset staging", p, words[p]));
      end
    end
  endtask

  // Cycles from commit to commit with every sample valid and no cycle
  // stolen, 275 + 256 R + CL (specification, sections 3.1 and 3.2)
  function automatic int update_cycles();
    int r;
    int y_per_engine;
    r = 24 / engines;
    y_per_engine = (6 + engines - 1) / engines;
    return 275 + 256 * r + (2 * r + 4 * y_per_engine + 8) + 120 + correlate_cycles() + 24;
  endfunction

  function automatic int correlate_cycles();
    return (36 + engines - 1) / engines + 10;
  endfunction

  // Cycles from the first sample of a capture on adc_data to the trim_stb
  // of its update, one to the tile pins and two from the commit
  function automatic int capture_to_strobe();
    return 1 + update_cycles() + 2;
  endfunction

  // The 256 valid samples of the pattern start in the next cycle but one
  task automatic start_pattern();
    mid_cycle();
    pattern_base = cyc + 2;
    adc_mode = ADC_PATTERN;
  endtask

  // One update of the loop on the pattern, with the trim steps held and a
  // threshold of 0, so that the phase is measured. A snapshot read steals a
  // cycle of the replay. With keep_running clear the loop stops at the
  // commit. Returns the coefficients and PHASE after the commit, and the
  // cycles from the first sample to trim_stb.
  task automatic pattern_update(bit keep_running, output logic [575:0] coefs, output logic [31:0] phase,
                                output int length);
    logic [31:0] words [$];
    logic [31:0] value;
    int          strobes;
    int          lane;
    int          word;

    pattern_base = 1 << 30;
    adc_mode = ADC_PATTERN;
    read_coefs(coefs);
    random_old = coefs;
    random_new = coefs;

    // Step shifts 8, 21, 21 and 21, trim and track shifts 0, threshold 0
    words = {32'h1515_1508, 32'd0, 32'd0, 32'd0};
    queue_write(REG_STEP_SHIFT, words);
    words = {32'h13BC_D35B, 32'd20000};
    queue_write(REG_CARRIER, words);
    write_reg(REG_CONTROL, 32'h0000_0011);
    wait_state(8'd2, 600, "pattern update armed");
    start_pattern();
    strobes = other_trims;

    // Snapshot read in the replay
    while (cyc < pattern_base + 1000) begin
      @(posedge clk);
    end
    lane = 5;
    word = 77;
    read_reg(REG_SNAPSHOT + 16'(512 * lane) + 16'(2 * word), value);
    if (value !== snapshot_low(pattern_sample[word][12*lane +: 12])) begin
      fail($sformatf("snapshot lane %0d word %0d of the pattern reads %h, expected %h", lane, word, value,
                     snapshot_low(pattern_sample[word][12*lane +: 12])));
    end
    if (!keep_running) begin
      write_reg(REG_CONTROL, 32'h0000_0010);
    end

    while (other_trims == strobes && cyc < pattern_base + 2 * update_cycles()) begin
      @(posedge clk);
    end
    if (other_trims != strobes + 1) begin
      fail($sformatf("%0d commits in the update of the pattern", other_trims - strobes));
    end
    length = other_trim_cycle - pattern_base;
    read_coefs(coefs);
    random_old = coefs;
    random_new = coefs;
    read_reg(REG_PHASE, phase);
  endtask

  // The update after a compute reset in the correlate slot, on the same
  // capture, must commit the same coefficients and measure the same phase
  // as the update before it.
  task automatic reset_in_correlate();
    logic [575:0] coefs_before;
    logic [575:0] coefs_after;
    logic [31:0]  phase_before;
    logic [31:0]  phase_after;
    int           length_before;
    int           length_after;
    int           target;

    pattern_update(1'b1, coefs_before, phase_before, length_before);
    if (length_before != capture_to_strobe() + 1) begin
      fail($sformatf("update with one stolen cycle took %0d cycles from its first sample to trim_stb, expected %0d",
                     length_before, capture_to_strobe() + 1));
    end
    if (coefs_before == '0 || phase_before[16] !== 1'b1) begin
      fail($sformatf("the pattern moved no coefficient or measured no phase (PHASE %h)", phase_before));
    end

    // The loop still runs, so the next pattern starts the next capture. Its
    // seq_corr comes correlate_cycles() + 23 cycles before the commit, which
    // is the last cycle of the update slot, and trim_stb 2 cycles after the
    // commit. A reset reaches the tiles 4 cycles after the pin falls, and is
    // aimed 8 cycles into the correlate slot, while they wait for the sums.
    start_pattern();
    target = pattern_base + capture_to_strobe() - (correlate_cycles() + 23 + 2) + 8 - 4;
    while (cyc < target - 1) begin
      @(posedge clk);
    end
    pulse_compute_reset(6);
    if (cmp_fall[cmp_resets - 1] < target - 2 || cmp_fall[cmp_resets - 1] > target + 2) begin
      fail($sformatf("compute reset fell in cycle %0d, meant for %0d in the correlate slot",
                     cmp_fall[cmp_resets - 1], target));
    end

    // The reset clears the coefficients
    random_old = '0;
    random_new = '0;
    wait_fab(60);

    pattern_update(1'b0, coefs_after, phase_after, length_after);
    if (coefs_after !== coefs_before) begin
      for (int i = 0; i < 32; i++) begin
        if (coefs_after[18*i +: 18] !== coefs_before[18*i +: 18]) begin
          fail($sformatf("c%0d of lane %0d is %h after a compute reset in the correlate slot, %h before",
                         i % 4, i / 4, coefs_after[18*i +: 18], coefs_before[18*i +: 18]));
          break;
        end
      end
    end
    if (phase_after !== phase_before) begin
      fail($sformatf("PHASE %h after a compute reset in the correlate slot, %h before", phase_after, phase_before));
    end
    if (length_after != length_before) begin
      fail($sformatf("update of the pattern took %0d cycles after the reset, %0d before", length_after,
                     length_before));
    end
    $display("NOTE same update before and after a reset in the correlate slot: %0d cycles, PHASE %h, c1 of lane 0 %h",
             length_before, phase_before, coefs_before[18 +: 18]);
    mid_cycle();
    adc_mode = ADC_RANDOM;
  endtask

  task automatic run_axi_reset();
    logic [31:0]  words [$];
    logic [31:0]  value;
    logic [575:0] coefs;
    int           tag;
    int           first;
    int           prior;
    int           long_tag;
    int           lone_tag;
    int           generation;
    int           accepted;

    watchdog_cycles = 400000;
    start_design();
    read_id();
    read_coefs(coefs);
    random_old = coefs;
    random_new = coefs;
    read_regs(REG_STEP_SHIFT, 7, words);
    for (int a = 3; a <= 9; a++) begin
      reset_value[a] = words[a-3];
      if (words[a-3] !== 32'h0) begin
        fail($sformatf("register %h reads %h after reset, not 0", a, words[a-3]));
      end
    end
    expect_reg(REG_CONTROL, 32'h0, '1, "CONTROL after reset");
    mid_cycle();
    adc_mode = ADC_RANDOM;

    // 1. Six-cycle compute reset under a held response, with a second read
    // taken behind it, whose header never reaches the output register
    write_test_values(32'h1);
    expect_registers("before the short compute reset", 1'b0, 32'h1);
    hold_long_read(long_tag);
    lone_tag = queue_read(REG_ID, 1);
    wait_tx_idle(200);
    wait_fab(4);
    prior = requests.size() > 0 ? requests[0].got : -1;
    generation = cmp_resets + 1;
    fork
      pulse_compute_reset(6);
      first_access_after_compute_reset(generation, REG_STEP_SHIFT, 7, first);
    join
    wait_fab(40);
    ready_forced_low = 1'b0;
    wait_tag(long_tag, 4000);
    if (rsp_state[long_tag] != RSP_CUT) begin
      fail($sformatf("a response held across a six-cycle compute reset ended in state %0d", rsp_state[long_tag]));
    end else if (rsp_got[long_tag] < prior) begin
      fail($sformatf("cut response gave %0d data beats, %0d had passed before the reset", rsp_got[long_tag], prior));
    end else begin
      cut_checks++;
      for (int a = 3; a <= 9 && a - 3 < rsp_got[long_tag]; a++) begin
        if (word_of(long_tag, a - 3) !== (a == 7 ? 32'h0 : test_value(32'h1, a))) begin
          fail($sformatf("word %0d of the cut response is %h, register %h held %h", a - 3,
                         word_of(long_tag, a - 3), a, test_value(32'h1, a)));
        end
      end
      $display("NOTE six-cycle compute reset cut a response after %0d of 64 words", rsp_got[long_tag]);
    end
    wait_tag(lone_tag, 4000);
    if (rsp_state[lone_tag] != RSP_CUT || rsp_got[lone_tag] != 0) begin
      fail($sformatf("a read queued behind a cut response ended in state %0d, not with a lone error beat",
                     rsp_state[lone_tag]));
    end
    wait_tag(first, 4000);
    if (rsp_state[first] != RSP_DONE) begin
      fail("the read presented at the end of a six-cycle compute reset was not answered");
    end else begin
      for (int a = 3; a <= 9; a++) begin
        if (a != 7 && word_of(first, a - 3) !== reset_value[a]) begin
          fail($sformatf("register %h reads %h after a compute reset, reset value %h", a, word_of(first, a - 3),
                         reset_value[a]));
        end
      end
    end

    // 2. Compute reset in the middle of a write packet, whose rest is dropped
    write_test_values(32'h2);
    expect_registers("before the cut write", 1'b0, 32'h2);
    void'(push_beat({1'b0, header(2'b01, 7, REG_STEP_SHIFT)}));
    for (int a = 3; a <= 9; a++) begin
      value = test_value(32'h3, a);
      if (a == 6) begin
        tx_hold_from = push_beat({1'b0, value});
      end else begin
        void'(push_beat({a == 9, value}));
      end
    end
    wait_fab(60);
    fork
      pulse_compute_reset(40);
      begin
        int edges;
        edges = 0;
        while (!cmp_ready_closed && edges < 400) begin
          @(posedge fab_clk);
          edges++;
        end
        tx_hold_from = 1 << 30;
      end
    join
    wait_tx_idle(4000);
    expect_registers("after a compute reset cut a write packet", 1'b1, 32'h0);

    // 3. Six-cycle compute reset with writes queued in the crossing
    for (int i = 0; i < 5; i++) begin
      write_reg(REG_MAG_THRESH, 32'(i + 1));
    end
    while (tx_queue.size() > 0) begin
      @(posedge fab_clk);
    end
    pulse_compute_reset(6);
    wait_fab(60);
    expect_reg(REG_MAG_THRESH, reset_value[6], '1, "writes queued before a six-cycle compute reset");
    for (int i = 5; i < 8; i++) begin
      write_reg(REG_MAG_THRESH, 32'(i + 1));
    end
    expect_reg(REG_MAG_THRESH, 32'd8, '1, "writes sent after a six-cycle compute reset");

    // 4. Staged coefficients and trim accumulators are cleared by a compute
    // reset, so a host commit after it commits zeros
    staged_before_reset();

    // 5. Fabric reset under a held response, compute registers kept
    write_test_values(32'h4);
    expect_registers("before the fabric reset", 1'b0, 32'h4);
    hold_long_read(long_tag);
    generation = fab_resets + 1;
    fork
      pulse_fabric_reset(8);
      first_access_after_fabric_reset(generation, REG_STEP_SHIFT, 7, first);
    join
    ready_forced_low = 1'b0;
    wait_tag(first, 4000);
    if (rsp_state[long_tag] != RSP_DROPPED) begin
      fail($sformatf("a response held across a fabric reset ended in state %0d", rsp_state[long_tag]));
    end
    if (rsp_state[first] != RSP_DONE) begin
      fail("the read presented at the end of a fabric reset was not answered");
    end else begin
      for (int a = 3; a <= 9; a++) begin
        if (a != 7 && word_of(first, a - 3) !== test_value(32'h4, a)) begin
          fail($sformatf("register %h reads %h after a fabric reset, written %h", a, word_of(first, a - 3),
                         test_value(32'h4, a)));
        end
      end
    end

    // 6. Fabric reset in the middle of a write packet, input restarts at a header
    void'(push_beat({1'b0, header(2'b01, 7, REG_STEP_SHIFT)}));
    for (int a = 3; a <= 9; a++) begin
      value = test_value(32'h5, a);
      if (a == 6) begin
        tx_hold_from = push_beat({1'b0, value});
      end else begin
        void'(push_beat({a == 9, value}));
      end
    end
    wait_fab(60);
    pulse_fabric_reset(8);
    tx_hold_from = 1 << 30;
    wait_fabric_running();
    read_regs(REG_STEP_SHIFT, 7, words);
    for (int a = 3; a <= 9; a++) begin
      if (a == 7) begin
        continue;
      end
      if (a < 6 && words[a-3] !== test_value(32'h4, a) && words[a-3] !== test_value(32'h5, a)) begin
        fail($sformatf("register %h reads %h after a fabric reset cut its write", a, words[a-3]));
      end
      if (a >= 6 && words[a-3] !== test_value(32'h4, a)) begin
        fail($sformatf("register %h reads %h, written by the part of a packet after a fabric reset",
                       a, words[a-3]));
      end
    end

    // 7. Fabric reset with writes queued, no stale command or response afterwards
    for (int i = 0; i < 8; i++) begin
      write_reg(REG_MAG_THRESH, 32'(i + 16));
    end
    tag = queue_read(REG_MAG_THRESH, 1);
    accepted = tx_accepted;
    while (tx_accepted < accepted + 3 && tx_queue.size() > 0) begin
      @(posedge fab_clk);
    end
    wait_fab(2);
    pulse_fabric_reset(8);
    wait_fabric_running();
    if (rsp_state[tag] == RSP_PENDING) begin
      fail("a read queued before a fabric reset is still pending after it");
    end
    read_reg(REG_MAG_THRESH, value);
    if (value !== test_value(32'h4, 6) && (value < 16 || value > 23)) begin
      fail($sformatf("MAG_THRESH reads %h after a fabric reset among queued writes", value));
    end
    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after a fabric reset");

    // 8. Back-to-back resets of both kinds, then a clean access
    pulse_compute_reset(6);
    wait_clk(3);
    pulse_fabric_reset(2);
    wait_fabric_running();
    expect_reg(REG_ID, 32'h1CA1_0000 | engines, 32'hffff_000f, "ID after both resets");
    expect_registers("after both resets", 1'b1, 32'h0);

    // 9. Compute reset in the correlate slot
    reset_in_correlate();

    drain_responses(4000);
    wait_fab(200);
    if (cmp_ready_closures < cmp_resets - 1) begin
      fail($sformatf("s_axis_tready closed for %0d of %0d compute resets", cmp_ready_closures, cmp_resets - 1));
    end
    $display("NOTE %0d compute resets, %0d fabric resets, %0d cut responses, %0d random samples checked",
             cmp_resets - 1, fab_resets - 1, cut_checks, random_checked);
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    trace = $test$plusargs("trace");
    $display("NOTE run %s, clk %0.3f ns, fab_clk 4.000 ns", test_name, period_ns);
    case (test_name)
      "axi": run_axi();
      "axi_reset": run_axi_reset();
      default: run_case();
    endcase
  end

endmodule
