// ============================================================================
// ical_tile_control.sv   Tile step counting and slot sequencing
// ============================================================================

module ical_tile_control
  import ical_pkg::*;
  import ical_tile_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    seq_step_en,
  input  logic                    seq_clear,
  input  logic                    seq_finish,
  input  logic                    seq_corr,
  input  logic                    gradient_done,
  output logic                    busy,
  output logic                    correlating,
  output logic                    corr_start,
  output logic [2:0]              issue_kind,
  output logic [INDEX_BITS-1:0]   issue_index,
  output logic [1:0]              issue_part,
  output logic                    zero_s1,
  output logic                    zero_s2,
  output logic                    write_valid,
  output logic [2:0]              write_kind,
  output logic [INDEX_BITS-1:0]   write_index,
  output logic [1:0]              write_part,
  output logic                    res_valid
);

  localparam int R = RECURSIONS;
  localparam int COUNT_BITS = bits_for(FINISH_CYCLES > CORRELATE_CYCLES ? FINISH_CYCLES : CORRELATE_CYCLES);

  // ==========================================================================
  // Replay step count
  // ==========================================================================

  logic [8:0] word;
  logic [PIPE_STAGES-2:0] step_valid;
  logic last_recursion;
  logic replaying;

  assign replaying = (issue_kind == ISSUE_STEP);
  assign last_recursion = (issue_index == INDEX_BITS'(R - 1));

  always_ff @(posedge clk) begin
    if (!rst_n || seq_clear) begin
      word <= '0;
      step_valid <= '0;
    end else if (seq_step_en) begin
      step_valid <= {step_valid[PIPE_STAGES-3:0], replaying & ~word[8]};
      if (last_recursion && !word[8]) begin
        word <= word + 9'd1;
      end
    end
  end

  assign zero_s1 = (word == 9'd0);
  assign zero_s2 = (word[8:1] == 8'd0);
  assign write_valid = step_valid[PIPE_STAGES-2];

  // ==========================================================================
  // Issue descriptor
  // ==========================================================================

  logic finishing;
  logic [COUNT_BITS-1:0] count;
  logic [2:0] finish_kind;
  logic [INDEX_BITS-1:0] finish_index;
  logic [1:0] finish_part;
  logic [COUNT_BITS-1:0] kernel_count;

  // Finish order: re and im of recursions 0 to R-1, then four kernel
  // products for each y recursion.
  assign kernel_count = count - COUNT_BITS'(2 * R);

  always_comb begin
    finish_kind = ISSUE_NONE;
    finish_index = '0;
    finish_part = '0;
    if (count < COUNT_BITS'(2 * R)) begin
      finish_kind = count[0] ? ISSUE_IM : ISSUE_RE;
      finish_index = INDEX_BITS'(count >> 1);
    end else if (count < COUNT_BITS'(FINISH_ISSUES)) begin
      finish_kind = ISSUE_KERNEL;
      finish_index = INDEX_BITS'(kernel_count >> 2);
      finish_part = kernel_count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_kind <= ISSUE_NONE;
      issue_index <= '0;
      issue_part <= '0;
    end else if (seq_clear) begin
      issue_kind <= ISSUE_STEP;
      issue_index <= '0;
      issue_part <= '0;
    end else if (seq_finish) begin
      issue_kind <= ISSUE_RE;
      issue_index <= '0;
      issue_part <= '0;
    end else if (seq_corr) begin
      issue_kind <= ISSUE_CORR;
      issue_index <= '0;
      issue_part <= '0;
    end else if (finishing) begin
      issue_kind <= finish_kind;
      issue_index <= finish_index;
      issue_part <= finish_part;
    end else if (replaying) begin
      if (seq_step_en) begin
        issue_index <= last_recursion ? '0 : issue_index + 1'b1;
      end
    end else if (issue_kind == ISSUE_CORR) begin
      if (issue_index == INDEX_BITS'(CORR_ISSUES - 1)) begin
        issue_kind <= ISSUE_NONE;
        issue_index <= '0;
      end else begin
        issue_index <= issue_index + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic finish_done;

  assign finish_done = finishing && (count == COUNT_BITS'(FINISH_DONE));

  always_ff @(posedge clk) begin
    if (!rst_n || seq_clear) begin
      finishing <= 1'b0;
      correlating <= 1'b0;
      count <= '0;
    end else if (seq_finish) begin
      finishing <= 1'b1;
      correlating <= 1'b0;
      count <= COUNT_BITS'(1);
    end else if (seq_corr) begin
      finishing <= 1'b0;
      correlating <= 1'b1;
      count <= COUNT_BITS'(1);
    end else begin
      if (finish_done) begin
        finishing <= 1'b0;
      end
      if (gradient_done) begin
        correlating <= 1'b0;
      end
      if (busy) begin
        count <= count + 1'b1;
      end
    end
  end

  assign busy = finishing | correlating;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_start <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      corr_start <= seq_corr;
      if (seq_clear || seq_finish || seq_corr) begin
        res_valid <= 1'b0;
      end else if (finish_done || (correlating && gradient_done)) begin
        res_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write descriptor, the issue descriptor of PIPE_STAGES cycles before
  // ==========================================================================

  logic [PIPE_STAGES-1:0][2:0] kind_delay;
  logic [PIPE_STAGES-1:0][INDEX_BITS-1:0] index_delay;
  logic [PIPE_STAGES-1:0][1:0] part_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_delay <= '0;
    end else begin
      kind_delay <= {kind_delay[PIPE_STAGES-2:0], issue_kind};
    end
    index_delay <= {index_delay[PIPE_STAGES-2:0], issue_index};
    part_delay <= {part_delay[PIPE_STAGES-2:0], issue_part};
  end

  assign write_kind = kind_delay[PIPE_STAGES-1];
  assign write_index = index_delay[PIPE_STAGES-1];
  assign write_part = part_delay[PIPE_STAGES-1];

  // ==========================================================================
  // Slot checks
  // ==========================================================================

  // Each check starts eight cycles after its reset, because a register that
  // the first reset has not yet reached holds an arbitrary value.
  // The top runs a fixed schedule, so the work of each slot must be written
  // and res_valid set by the last cycle of the slot.
  finish_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 8) && finishing) |-> (count < COUNT_BITS'(FINISH_CYCLES - 1))
  );

  correlate_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 8) && correlating) |-> (count < COUNT_BITS'(CORRELATE_CYCLES - 1))
  );

endmodule
