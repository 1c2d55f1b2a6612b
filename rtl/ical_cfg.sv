// ============================================================================
// ical_cfg.sv   Configuration port, crossing and registers
// ============================================================================

module ical_cfg (
  input  logic            fab_clk,
  input  logic            fab_rst_n,
  input  logic            clk,
  input  logic            cmp_rst_n,
  input  logic            tree_released,

  input  logic [31:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,
  output logic [31:0]     m_axis_tdata,
  output logic            m_axis_tvalid,
  output logic            m_axis_tlast,
  input  logic            m_axis_tready,

  output logic            enable,
  output logic            trim_pol,
  output logic            coef_hold,
  output logic            trim_hold,
  output logic            track_hold,
  output logic            host_commit_req,
  output logic [5:0]      trim_shift,
  output logic [4:0]      track_shift,
  output logic [17:0]     mag_threshold,
  output logic [31:0]     carrier_prog,
  output logic            carrier_we,
  output logic [31:0]     window,

  input  logic            ready,
  input  logic            lock,
  input  logic            host_pending,
  input  logic            sat_event,
  input  logic [7:0]      seq_state,
  input  logic [15:0]     update_count,
  input  logic [31:0]     estimate,
  input  logic [15:0]     phase,
  input  logic            phase_valid,

  output logic [7:0]      cfg_we,
  output logic [2:0]      cfg_addr,
  output logic [17:0]     cfg_wdata,
  input  logic [8*18-1:0] cfg_rdata,

  output logic            trim_stage_we,
  output logic [2:0]      trim_stage_lane,
  output logic [11:0]     trim_stage_data,
  input  logic [8*12-1:0] trim_acc,

  output logic            snap_req,
  output logic [2:0]      snap_lane,
  output logic [7:0]      snap_addr,
  input  logic            snap_grant,
  input  logic [63:0]     snap_data
);

  logic        fab_rst_n_synced;
  logic        cmp_rst_n_local;
  logic        cmp_ready;
  logic        fab_freeze;
  logic        fab_clear;
  logic        cmp_freeze;
  logic        cmp_clear;

  logic        cmd_put;
  logic [32:0] cmd_wdata;
  logic        cmd_full;
  logic        cmd_get;
  logic [32:0] cmd_rdata;
  logic        cmd_empty;

  logic        rsp_put;
  logic [32:0] rsp_wdata;
  logic        rsp_full;
  logic        rsp_get;
  logic [32:0] rsp_rdata;
  logic        rsp_empty;

  logic        reg_write;
  logic        status_read;
  logic [3:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [23:0] step_shift;

  // Fabric reset
  ical_sync u_fab_rst_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_n_synced)
  );

  // Compute reset
  // The reset is registered once more here, because it arrives from the far
  // end of the spine and fans out to most of the block. The tiles count as in
  // reset until their tree is released, so no command reaches them before that.
  always_ff @(posedge clk) begin
    cmp_rst_n_local <= cmp_rst_n;
    cmp_ready <= cmp_rst_n & tree_released;
  end

  // Crossing reset
  ical_cfg_handshake u_handshake (
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n_synced),
    .fab_freeze (fab_freeze),
    .fab_clear  (fab_clear),
    .clk        (clk),
    .rst_n      (cmp_ready),
    .cmp_freeze (cmp_freeze),
    .cmp_clear  (cmp_clear)
  );

  // Fabric side
  ical_cfg_fabric u_fabric (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_n_synced),
    .freeze        (fab_freeze),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cmd_put       (cmd_put),
    .cmd_data      (cmd_wdata),
    .cmd_full      (cmd_full),
    .rsp_get       (rsp_get),
    .rsp_data      (rsp_rdata),
    .rsp_empty     (rsp_empty)
  );

  // Crossing FIFOs
  ical_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (1)
  ) u_cmd_fifo (
    .wr_clk   (fab_clk),
    .wr_clear (fab_clear),
    .wr_put   (cmd_put),
    .wr_data  (cmd_wdata),
    .wr_full  (cmd_full),
    .rd_clk   (clk),
    .rd_clear (cmp_clear),
    .rd_get   (cmd_get),
    .rd_data  (cmd_rdata),
    .rd_empty (cmd_empty)
  );

  ical_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (1)
  ) u_rsp_fifo (
    .wr_clk   (clk),
    .wr_clear (cmp_clear),
    .wr_put   (rsp_put),
    .wr_data  (rsp_wdata),
    .wr_full  (rsp_full),
    .rd_clk   (fab_clk),
    .rd_clear (fab_clear),
    .rd_get   (rsp_get),
    .rd_data  (rsp_rdata),
    .rd_empty (rsp_empty)
  );

  // Compute side
  ical_cfg_exec u_exec (
    .clk             (clk),
    .rst_n           (cmp_rst_n_local),
    .freeze          (cmp_freeze),
    .cmd_get         (cmd_get),
    .cmd_data        (cmd_rdata),
    .cmd_empty       (cmd_empty),
    .rsp_put         (rsp_put),
    .rsp_data        (rsp_wdata),
    .rsp_full        (rsp_full),
    .reg_write       (reg_write),
    .status_read     (status_read),
    .reg_index       (reg_index),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .step_shift      (step_shift),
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
    .snap_data       (snap_data)
  );

  ical_cfg_regs u_regs (
    .clk             (clk),
    .rst_n           (cmp_rst_n_local),
    .write           (reg_write),
    .status_read     (status_read),
    .index           (reg_index),
    .wdata           (reg_wdata),
    .rdata           (reg_rdata),
    .enable          (enable),
    .trim_pol        (trim_pol),
    .coef_hold       (coef_hold),
    .trim_hold       (trim_hold),
    .track_hold      (track_hold),
    .host_commit_req (host_commit_req),
    .step_shift      (step_shift),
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
    .phase_valid     (phase_valid)
  );

endmodule
