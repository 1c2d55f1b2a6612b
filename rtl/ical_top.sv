// ============================================================================
// ical_top.sv   Lindi-ICAL top level, eight tiles and snapshot memories
// ============================================================================

module ical_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Samples
  input  logic [95:0]  adc_data,
  input  logic         adc_valid,
  output logic [127:0] cor_data,
  output logic         cor_valid,

  // Trim codes
  output logic [47:0]  trim_code,
  output logic         trim_stb,

  // Configuration stream
  input  logic [31:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // Resets
  logic        sync_rst_n;
  logic [7:0]  tile_rst_n;
  logic        core_rst_n;
  logic [3:0]  feeder_rst_n;
  logic        south_rst_n;
  logic        north_rst_n;
  logic        tree_released;

  // Sample path
  logic [95:0]  smp_x;
  logic         smp_valid;
  logic [127:0] cor_y;
  logic [7:0]   tile_cor_valid;

  // Snapshots
  logic [63:0] snap_wdata [8];
  logic [63:0] snap_rdata [8];
  logic [63:0] host_data [8];

  // Sequencer
  logic        seq_step_en;
  logic        seq_clear;
  logic        seq_finish;
  logic        seq_corr;
  logic        cmt_stb;
  logic        cmt_host;
  logic        cmb_start;
  logic        upd_start;
  logic        capture_start;
  logic        tracker_init;
  logic        tracker_commit;
  logic        capture_write;
  logic        capture_first;
  logic        word_read;
  logic        word_load;
  logic        host_pending;
  logic [7:0]  seq_state;
  logic [15:0] update_count;

  // Results and error terms
  logic [3:0]   res_idx;
  logic [511:0] res_data;
  logic [7:0]   res_valid;
  logic [7:0]   err_we;
  logic [3:0]   err_addr;
  logic [63:0]  err_data;

  // Bin set and twiddles
  logic        bin_we;
  logic [4:0]  bin_addr;
  logic [17:0] bin_data;
  logic [5:0]  tw_addr;
  logic [35:0] tw_data;

  // Measurement and trims
  logic               meas_valid;
  logic signed [17:0] meas_mr;
  logic signed [17:0] meas_mi;
  logic               meas_ok;
  logic               trim_valid;
  logic [103:0]       trim_step;
  logic               trim_apply;
  logic               sat_event;
  logic [95:0]        trim_acc;
  logic [47:0]        trim_code_core;
  logic               trim_stb_core;

  // Registers
  logic        enable;
  logic        trim_pol;
  logic        coef_hold;
  logic        trim_hold;
  logic        track_hold;
  logic        host_commit_req;
  logic [5:0]  trim_shift;
  logic [4:0]  track_shift;
  logic [17:0] mag_threshold;
  logic [31:0] carrier_prog;
  logic        carrier_we;
  logic [31:0] window;
  logic        ready;
  logic        lock;
  logic [31:0] estimate;
  logic [15:0] phase;
  logic        phase_valid;
  logic [7:0]  cfg_we;
  logic [2:0]  cfg_addr;
  logic [17:0] cfg_wdata;
  logic [143:0] cfg_rdata;
  logic        trim_stage_we;
  logic [2:0]  trim_stage_lane;
  logic [11:0] trim_stage_data;

  // Snapshot read
  logic        snap_req;
  logic [2:0]  snap_lane;
  logic [7:0]  snap_addr;
  logic        snap_grant;
  logic [7:0]  snap_read;
  logic [7:0]  snap_select_q;
  logic [63:0] snap_data_d;
  logic [63:0] snap_data_q;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  ical_reset_tree u_reset (
    .clk           (clk),
    .rst_pin_n     (rst_n),
    .sync_rst_n    (sync_rst_n),
    .tile_rst_n    (tile_rst_n),
    .core_rst_n    (core_rst_n),
    .feeder_rst_n  (feeder_rst_n),
    .south_rst_n   (south_rst_n),
    .north_rst_n   (north_rst_n),
    .tree_released (tree_released)
  );

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  ical_port_regs_south u_south (
    .clk          (clk),
    .rst_n        (south_rst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .trim_code    (trim_code),
    .trim_stb     (trim_stb),
    .smp_x        (smp_x),
    .smp_valid    (smp_valid),
    .trim_code_in (trim_code_core),
    .trim_stb_in  (trim_stb_core)
  );

  // Every lane's valid is the same, so tile 0 gives it
  ical_port_regs_north u_north (
    .clk          (clk),
    .rst_n        (north_rst_n),
    .cor_y        (cor_y),
    .cor_valid_in (tile_cor_valid[0]),
    .cor_data     (cor_data),
    .cor_valid    (cor_valid)
  );

  // --------------------------------------------------------------------------
  // Phase tiles
  // --------------------------------------------------------------------------

  ical_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .smp_x       (smp_x[11:0]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[15:0]),
    .cor_valid   (tile_cor_valid[0]),
    .snap_wdata  (snap_wdata[0]),
    .snap_rdata  (snap_rdata[0]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[63:0]),
    .res_valid   (res_valid[0]),
    .err_we      (err_we[0]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[17:0])
  );

  ical_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .smp_x       (smp_x[23:12]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[31:16]),
    .cor_valid   (tile_cor_valid[1]),
    .snap_wdata  (snap_wdata[1]),
    .snap_rdata  (snap_rdata[1]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[127:64]),
    .res_valid   (res_valid[1]),
    .err_we      (err_we[1]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[35:18])
  );

  ical_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .smp_x       (smp_x[35:24]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[47:32]),
    .cor_valid   (tile_cor_valid[2]),
    .snap_wdata  (snap_wdata[2]),
    .snap_rdata  (snap_rdata[2]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[191:128]),
    .res_valid   (res_valid[2]),
    .err_we      (err_we[2]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[53:36])
  );

  ical_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .smp_x       (smp_x[47:36]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[63:48]),
    .cor_valid   (tile_cor_valid[3]),
    .snap_wdata  (snap_wdata[3]),
    .snap_rdata  (snap_rdata[3]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[255:192]),
    .res_valid   (res_valid[3]),
    .err_we      (err_we[3]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[71:54])
  );

  ical_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .smp_x       (smp_x[59:48]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[79:64]),
    .cor_valid   (tile_cor_valid[4]),
    .snap_wdata  (snap_wdata[4]),
    .snap_rdata  (snap_rdata[4]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[319:256]),
    .res_valid   (res_valid[4]),
    .err_we      (err_we[4]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[4]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[89:72])
  );

  ical_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .smp_x       (smp_x[71:60]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[95:80]),
    .cor_valid   (tile_cor_valid[5]),
    .snap_wdata  (snap_wdata[5]),
    .snap_rdata  (snap_rdata[5]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[383:320]),
    .res_valid   (res_valid[5]),
    .err_we      (err_we[5]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[5]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[107:90])
  );

  ical_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .smp_x       (smp_x[83:72]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[111:96]),
    .cor_valid   (tile_cor_valid[6]),
    .snap_wdata  (snap_wdata[6]),
    .snap_rdata  (snap_rdata[6]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[447:384]),
    .res_valid   (res_valid[6]),
    .err_we      (err_we[6]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[6]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[125:108])
  );

  ical_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .smp_x       (smp_x[95:84]),
    .smp_valid   (smp_valid),
    .cor_y       (cor_y[127:112]),
    .cor_valid   (tile_cor_valid[7]),
    .snap_wdata  (snap_wdata[7]),
    .snap_rdata  (snap_rdata[7]),
    .seq_step_en (seq_step_en),
    .seq_clear   (seq_clear),
    .seq_finish  (seq_finish),
    .seq_corr    (seq_corr),
    .cmt_stb     (cmt_stb),
    .cmt_host    (cmt_host),
    .bin_we      (bin_we),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .res_idx     (res_idx),
    .res_data    (res_data[511:448]),
    .res_valid   (res_valid[7]),
    .err_we      (err_we[7]),
    .err_addr    (err_addr),
    .err_data    (err_data),
    .cfg_we      (cfg_we[7]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[143:126])
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  ical_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .enable          (enable),
    .host_commit_req (host_commit_req),
    .ready           (ready),
    .smp_valid       (smp_valid),
    .host_pending    (host_pending),
    .state           (seq_state),
    .update_count    (update_count),
    .tracker_init    (tracker_init),
    .tracker_commit  (tracker_commit),
    .capture_start   (capture_start),
    .seq_step_en     (seq_step_en),
    .seq_clear       (seq_clear),
    .seq_finish      (seq_finish),
    .seq_corr        (seq_corr),
    .cmt_stb         (cmt_stb),
    .cmt_host        (cmt_host),
    .cmb_start       (cmb_start),
    .upd_start       (upd_start),
    .capture_write   (capture_write),
    .capture_first   (capture_first),
    .word_read       (word_read),
    .word_load       (word_load),
    .snap_req        (snap_req),
    .snap_lane       (snap_lane),
    .snap_grant      (snap_grant),
    .snap_read       (snap_read)
  );

  // --------------------------------------------------------------------------
  // Snapshot feeders
  // --------------------------------------------------------------------------

  ical_feeder u_feeder0 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[0]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[0]),
    .host_addr     (snap_addr),
    .host_data     (host_data[0]),
    .snap_wdata    (snap_wdata[0]),
    .snap_rdata    (snap_rdata[0])
  );

  ical_feeder u_feeder1 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[0]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[1]),
    .host_addr     (snap_addr),
    .host_data     (host_data[1]),
    .snap_wdata    (snap_wdata[1]),
    .snap_rdata    (snap_rdata[1])
  );

  ical_feeder u_feeder2 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[1]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[2]),
    .host_addr     (snap_addr),
    .host_data     (host_data[2]),
    .snap_wdata    (snap_wdata[2]),
    .snap_rdata    (snap_rdata[2])
  );

  ical_feeder u_feeder3 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[1]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[3]),
    .host_addr     (snap_addr),
    .host_data     (host_data[3]),
    .snap_wdata    (snap_wdata[3]),
    .snap_rdata    (snap_rdata[3])
  );

  ical_feeder u_feeder4 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[2]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[4]),
    .host_addr     (snap_addr),
    .host_data     (host_data[4]),
    .snap_wdata    (snap_wdata[4]),
    .snap_rdata    (snap_rdata[4])
  );

  ical_feeder u_feeder5 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[2]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[5]),
    .host_addr     (snap_addr),
    .host_data     (host_data[5]),
    .snap_wdata    (snap_wdata[5]),
    .snap_rdata    (snap_rdata[5])
  );

  ical_feeder u_feeder6 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[3]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[6]),
    .host_addr     (snap_addr),
    .host_data     (host_data[6]),
    .snap_wdata    (snap_wdata[6]),
    .snap_rdata    (snap_rdata[6])
  );

  ical_feeder u_feeder7 (
    .clk           (clk),
    .rst_n         (feeder_rst_n[3]),
    .test_enable   (scan_en),
    .seq_step_en   (seq_step_en),
    .capture_write (capture_write),
    .capture_first (capture_first),
    .replay_start  (seq_clear),
    .word_read     (word_read),
    .word_load     (word_load),
    .host_read     (snap_read[7]),
    .host_addr     (snap_addr),
    .host_data     (host_data[7]),
    .snap_wdata    (snap_wdata[7]),
    .snap_rdata    (snap_rdata[7])
  );

  // Snapshot read data, two cycles after the grant
  always_comb begin
    snap_data_d = '0;
    for (int lane = 0; lane < 8; lane++) begin
      snap_data_d = snap_data_d | (host_data[lane] & {64{snap_select_q[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      snap_select_q <= '0;
      snap_data_q <= '0;
    end else begin
      snap_select_q <= snap_read;
      snap_data_q <= snap_data_d;
    end
  end

  // --------------------------------------------------------------------------
  // Combiner, trims and tracker
  // --------------------------------------------------------------------------

  ical_combiner u_combiner (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .cmb_start     (cmb_start),
    .upd_start     (upd_start),
    .commit        (cmt_stb),
    .commit_host   (cmt_host),
    .update_count  (update_count[2:0]),
    .coef_hold     (coef_hold),
    .trim_hold     (trim_hold),
    .trim_pol      (trim_pol),
    .trim_shift    (trim_shift),
    .mag_threshold (mag_threshold),
    .trim_acc      (trim_acc),
    .res_idx       (res_idx),
    .res_data      (res_data),
    .err_we        (err_we),
    .err_addr      (err_addr),
    .err_data      (err_data),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .meas_valid    (meas_valid),
    .meas_mr       (meas_mr),
    .meas_mi       (meas_mi),
    .meas_ok       (meas_ok),
    .trim_valid    (trim_valid),
    .trim_step     (trim_step),
    .trim_apply    (trim_apply),
    .sat_event     (sat_event)
  );

  ical_trim u_trim (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .commit      (cmt_stb),
    .commit_host (cmt_host),
    .trim_valid  (trim_valid),
    .trim_step   (trim_step),
    .trim_apply  (trim_apply),
    .stage_we    (trim_stage_we),
    .stage_lane  (trim_stage_lane),
    .stage_data  (trim_stage_data),
    .trim_acc    (trim_acc),
    .trim_code   (trim_code_core),
    .trim_stb    (trim_stb_core)
  );

  // Only loop commits switch the tracker's bin set
  ical_tracker u_tracker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .init          (tracker_init),
    .ready         (ready),
    .commit        (tracker_commit),
    .capture_start (capture_start),
    .meas_valid    (meas_valid),
    .meas_mr       (meas_mr),
    .meas_mi       (meas_mi),
    .meas_ok       (meas_ok),
    .track_hold    (track_hold),
    .carrier_prog  (carrier_prog),
    .carrier_we    (carrier_we),
    .window        (window),
    .track_shift   (track_shift),
    .bin_we        (bin_we),
    .bin_addr      (bin_addr),
    .bin_data      (bin_data),
    .tw_addr       (tw_addr),
    .tw_data       (tw_data),
    .estimate      (estimate),
    .phase         (phase),
    .phase_valid   (phase_valid),
    .lock          (lock)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  ical_cfg u_cfg (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .clk             (clk),
    .cmp_rst_n       (sync_rst_n),
    .tree_released   (tree_released),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .enable          (enable),
    .trim_pol        (trim_pol),
    .coef_hold       (coef_hold),
    .trim_hold       (trim_hold),
    .track_hold      (track_hold),
    .host_commit_req (host_commit_req),
    .trim_shift      (trim_shift),
    .track_shift     (track_shift),
    .mag_threshold   (mag_threshold),
    .carrier_prog    (carrier_prog),
    .carrier_we      (carrier_we),
    .window          (window),
    .ready           (ready),
    .lock            (lock),
    .host_pending    (host_pending),
    .sat_event       (sat_event),
    .seq_state       (seq_state),
    .update_count    (update_count),
    .estimate        (estimate),
    .phase           (phase),
    .phase_valid     (phase_valid),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .trim_stage_we   (trim_stage_we),
    .trim_stage_lane (trim_stage_lane),
    .trim_stage_data (trim_stage_data),
    .trim_acc        (trim_acc),
    .snap_req        (snap_req),
    .snap_lane       (snap_lane),
    .snap_addr       (snap_addr),
    .snap_grant      (snap_grant),
    .snap_data       (snap_data_q)
  );

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  // Every tile has its results when the finish and correlate slots end
  a_results_after_finish: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    ($past(core_rst_n, 8) && cmb_start) |-> (res_valid == 8'hff));

  a_steps_after_correlate: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    ($past(core_rst_n, 8) && upd_start) |-> (res_valid == 8'hff));

  // Lanes run in step, so one valid serves all
  a_lanes_in_step: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    $past(core_rst_n, 8) |-> ((tile_cor_valid == 8'h00) || (tile_cor_valid == 8'hff)));

endmodule
