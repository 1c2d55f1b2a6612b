// ============================================================================
// ical_sequencer.sv   Update schedule, step enable and commit
// ============================================================================

module ical_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Control and status
  input  logic        enable,
  input  logic        host_commit_req,
  input  logic        ready,
  input  logic        smp_valid,
  output logic        host_pending,
  output logic [7:0]  state,
  output logic [15:0] update_count,

  // Tracker
  output logic        tracker_init,
  output logic        tracker_commit,
  output logic        capture_start,

  // Tiles
  output logic        seq_step_en,
  output logic        seq_clear,
  output logic        seq_finish,
  output logic        seq_corr,
  output logic        cmt_stb,
  output logic        cmt_host,

  // Combiner
  output logic        cmb_start,
  output logic        upd_start,

  // Feeders
  output logic        capture_write,
  output logic        capture_first,
  output logic        word_read,
  output logic        word_load,

  // Snapshot read
  input  logic        snap_req,
  input  logic [2:0]  snap_lane,
  output logic        snap_grant,
  output logic [7:0]  snap_read
);

  import ical_pkg::*;

  localparam int COUNT_W = $clog2(REPLAY_CYCLES);
  localparam int PHASE_W = $clog2(RECURSIONS);
  // The feeders hold the last stage of the write delay
  localparam int WRITE_DELAY = CORRECTOR_STAGES;
  localparam int LINE_STAGES = WRITE_DELAY - 1;

  localparam logic [PHASE_W-1:0] PHASE_READ = PHASE_W'(RECURSIONS - 2);
  localparam logic [PHASE_W-1:0] PHASE_LAST = PHASE_W'(RECURSIONS - 1);

  typedef enum logic [3:0] {
    STOPPED   = 4'd0,
    INIT      = 4'd1,
    ARMED     = 4'd2,
    CAPTURE   = 4'd3,
    WRITE     = 4'd4,
    REPLAY    = 4'd5,
    FINISH    = 4'd6,
    COMBINE   = 4'd7,
    CORRELATE = 4'd8,
    UPDATE    = 4'd9
  } state_t;

  state_t               state_q;
  state_t               state_d;
  logic [COUNT_W-1:0]   count_q;
  logic [COUNT_W-1:0]   count_d;
  logic [PHASE_W-1:0]   phase_q;
  logic [PHASE_W-1:0]   phase_d;
  logic                 host_pending_q;
  logic [15:0]          update_count_q;
  logic [LINE_STAGES-1:0] write_line_q;
  logic [LINE_STAGES-1:0] first_line_q;

  logic host_request;
  logic stopped;
  logic capturing;
  logic captured;
  logic executing;
  logic commit_d;
  logic commit_host_d;
  logic loop_commit_d;
  logic write_last;
  logic grant_d;
  logic step_d;
  logic clear_d;

  // Pending replay slot: the one that runs in this cycle unless it is stolen
  logic slot_first_q;
  logic slot_second_q;
  logic slot_step_q;
  logic slot_last_q;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  assign host_request = host_pending_q | host_commit_req;
  assign stopped = (state_q == STOPPED) || (state_q == INIT) || (state_q == ARMED);

  // A host commit pending before the first capture goes out first, and one
  // requested in the cycle that a capture starts waits for the loop's commit,
  // so that a capture never mixes old and new coefficients.
  assign capturing = (state_q == CAPTURE) || ((state_q == ARMED) && enable && !host_pending_q);
  assign captured = capturing && smp_valid;
  assign capture_start = captured && (count_q == '0);

  // A stolen replay cycle runs no slot
  assign executing = !snap_grant;

  always_comb begin
    state_d = state_q;
    count_d = count_q + 1'b1;
    phase_d = '0;
    commit_d = 1'b0;
    commit_host_d = 1'b0;
    loop_commit_d = 1'b0;

    unique case (state_q)
      STOPPED: begin
        count_d = '0;
        if (enable) begin
          state_d = INIT;
        end
      end

      // Ready is ignored for two cycles after the init pulse, while the
      // tracker clears the level of the previous run.
      INIT: begin
        if (count_q[1]) begin
          count_d = count_q;
        end
        if (!enable) begin
          state_d = STOPPED;
          count_d = '0;
        end else if (ready && count_q[1]) begin
          state_d = ARMED;
          count_d = '0;
        end
      end

      ARMED: begin
        count_d = '0;
        if (!enable) begin
          state_d = STOPPED;
        end else if (captured) begin
          state_d = CAPTURE;
          count_d = COUNT_W'(1);
        end
      end

      // An invalid sample restarts the capture at word 0
      CAPTURE: begin
        if (!smp_valid) begin
          count_d = '0;
        end else if (count_q == COUNT_W'(SNAP_WORDS - 1)) begin
          state_d = WRITE;
          count_d = '0;
        end
      end

      WRITE: begin
        if (write_last) begin
          state_d = REPLAY;
          count_d = '0;
        end
      end

      // Slots 0 and 1 prefetch word 0, the others are steps
      REPLAY: begin
        phase_d = phase_q;
        if (!executing) begin
          count_d = count_q;
        end else if (slot_last_q) begin
          state_d = FINISH;
          count_d = '0;
          phase_d = '0;
        end else if (slot_step_q) begin
          phase_d = (phase_q == PHASE_LAST) ? '0 : phase_q + 1'b1;
        end
      end

      FINISH: begin
        if (count_q == COUNT_W'(FINISH_CYCLES - 1)) begin
          state_d = COMBINE;
          count_d = '0;
        end
      end

      COMBINE: begin
        if (count_q == COUNT_W'(COMBINE_CYCLES - 1)) begin
          state_d = CORRELATE;
          count_d = '0;
        end
      end

      CORRELATE: begin
        if (count_q == COUNT_W'(CORRELATE_CYCLES - 1)) begin
          state_d = UPDATE;
          count_d = '0;
        end
      end

      // The commit cycle is the last of the update slot and the first of the
      // next capture.
      UPDATE: begin
        if (count_q == COUNT_W'(UPDATE_CYCLES - 2)) begin
          commit_d = 1'b1;
          commit_host_d = host_request;
          loop_commit_d = 1'b1;
          count_d = '0;
          state_d = enable ? CAPTURE : STOPPED;
        end
      end

      default: begin
        state_d = STOPPED;
        count_d = '0;
      end
    endcase

    // Host commit while stopped
    if (stopped && host_request && !captured) begin
      commit_d = 1'b1;
      commit_host_d = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot read grant and replay slots
  // --------------------------------------------------------------------------

  // A read is granted in any cycle without a capture write. In a replay it
  // takes a cycle in which no slot runs, but never the one after slot 0 or
  // after a step of phase R - 2, which would overwrite the memory output
  // that the next slot loads. Grants are never back to back, because the
  // request falls in the cycle after its grant.
  assign grant_d = snap_req && !snap_grant && !capture_write && !seq_clear && !(seq_step_en && word_read);

  // The next slot is the pending one after a stolen cycle and its successor
  // otherwise.
  assign step_d = !grant_d && (executing ? ((slot_step_q && !slot_last_q) || slot_second_q) : slot_step_q);
  assign write_last = (state_q == WRITE) && (count_q == COUNT_W'(WRITE_DELAY - 1));
  assign clear_d = !grant_d && (write_last || (slot_first_q && !executing));

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STOPPED;
      count_q <= '0;
      phase_q <= '0;
      slot_first_q <= 1'b0;
      slot_second_q <= 1'b0;
      slot_step_q <= 1'b0;
      slot_last_q <= 1'b0;
      host_pending_q <= 1'b0;
      update_count_q <= '0;
    end else begin
      state_q <= state_d;
      count_q <= count_d;
      phase_q <= phase_d;
      slot_first_q <= write_last || (slot_first_q && !executing);
      slot_second_q <= slot_first_q && executing;
      slot_step_q <= (slot_second_q && executing) || (slot_step_q && !(slot_last_q && executing));
      slot_last_q <= (slot_step_q && executing && (count_q == COUNT_W'(REPLAY_CYCLES - 2))) || (slot_last_q && !executing);
      host_pending_q <= host_request && !(commit_d && commit_host_d);
      if (cmt_stb) begin
        update_count_q <= update_count_q + 1'b1;
      end
    end
  end

  // Broadcast strobes, each one register. seq_step_en drives the tile pins,
  // the feeders and the memory read enables directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_step_en <= 1'b0;
      seq_clear <= 1'b0;
      word_read <= 1'b0;
      word_load <= 1'b0;
      seq_finish <= 1'b0;
      cmb_start <= 1'b0;
      seq_corr <= 1'b0;
      upd_start <= 1'b0;
      cmt_stb <= 1'b0;
      cmt_host <= 1'b0;
      tracker_commit <= 1'b0;
      tracker_init <= 1'b0;
      snap_grant <= 1'b0;
      snap_read <= '0;
    end else begin
      seq_step_en <= step_d;
      seq_clear <= clear_d;
      word_read <= (phase_d == PHASE_READ);
      word_load <= (phase_d == PHASE_LAST);
      seq_finish <= executing && slot_last_q;
      cmb_start <= (state_q == FINISH) && (count_q == COUNT_W'(FINISH_CYCLES - 1));
      seq_corr <= (state_q == COMBINE) && (count_q == COUNT_W'(COMBINE_CYCLES - 1));
      upd_start <= (state_q == CORRELATE) && (count_q == COUNT_W'(CORRELATE_CYCLES - 1));
      cmt_stb <= commit_d;
      cmt_host <= commit_d && commit_host_d;
      tracker_commit <= loop_commit_d;
      tracker_init <= (state_q == STOPPED) && enable;
      snap_grant <= grant_d;
      snap_read <= grant_d ? (8'd1 << snap_lane) : 8'd0;
    end
  end

  // Capture write pipeline, aligned with the snapshot words of the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_line_q <= '0;
      first_line_q <= '0;
    end else begin
      write_line_q <= {write_line_q[LINE_STAGES-2:0], captured};
      first_line_q <= {first_line_q[LINE_STAGES-2:0], capture_start};
    end
  end

  assign capture_write = write_line_q[LINE_STAGES-1];
  assign capture_first = first_line_q[LINE_STAGES-1];

  // Status
  assign host_pending = host_pending_q;
  assign state = {4'd0, state_q};
  assign update_count = update_count_q;

  // --------------------------------------------------------------------------
  // Schedule checks
  // --------------------------------------------------------------------------

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  a_step_in_replay: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && seq_step_en) |-> (state_q == REPLAY));

  a_commit_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && cmt_stb) |=> !cmt_stb);

  a_grant_not_writing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && snap_grant) |-> !$past(capture_write));

  a_grant_keeps_prefetch: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && snap_grant) |-> !$past(seq_clear) && !$past(seq_step_en && word_read));

  a_loop_commit_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && tracker_commit) |-> cmt_stb && ($past(state_q) == UPDATE));

`ifndef SYNTHESIS
  // Step count of a replay, and the length of an update less stolen cycles
  int unsigned steps_seen;
  int unsigned cycles_seen;

  always_ff @(posedge clk) begin
    if (seq_clear) begin
      steps_seen <= 0;
    end else if (seq_step_en) begin
      steps_seen <= steps_seen + 1;
    end
    if (capture_start) begin
      cycles_seen <= 1;
    end else if (!(snap_grant && state_q == REPLAY)) begin
      cycles_seen <= cycles_seen + 1;
    end
  end

  a_replay_steps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && seq_finish) |-> (steps_seen == REPLAY_STEPS));

  a_update_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past(rst_n, 8) && tracker_commit) |-> (cycles_seen == SNAP_WORDS + WRITE_DELAY + REPLAY_CYCLES + CL - 1));
`endif

endmodule
