// ============================================================================
// ical_cfg_regs.sv   Configuration and status registers, compute domain
// ============================================================================

module ical_cfg_regs
  import ical_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic        status_read,
  input  logic [3:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  output logic        enable,
  output logic        trim_pol,
  output logic        coef_hold,
  output logic        trim_hold,
  output logic        track_hold,
  output logic        host_commit_req,
  output logic [23:0] step_shift,
  output logic [5:0]  trim_shift,
  output logic [4:0]  track_shift,
  output logic [17:0] mag_threshold,
  output logic [31:0] carrier_prog,
  output logic        carrier_we,
  output logic [31:0] window,

  input  logic        ready,
  input  logic        lock,
  input  logic        host_pending,
  input  logic        sat_event,
  input  logic [7:0]  seq_state,
  input  logic [15:0] update_count,
  input  logic [31:0] estimate,
  input  logic [15:0] phase,
  input  logic        phase_valid
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] STEP_SHIFT = 4'h3;
  localparam logic [3:0] TRIM_SHIFT = 4'h4;
  localparam logic [3:0] TRACK_SHIFT = 4'h5;
  localparam logic [3:0] MAG_THRESH = 4'h6;
  localparam logic [3:0] CARRIER = 4'h8;
  localparam logic [3:0] WINDOW = 4'h9;
  localparam logic [3:0] ESTIMATE = 4'hA;
  localparam logic [3:0] PHASE = 4'hB;

  localparam logic [31:0] ID_VALUE = {16'h1CA1, 12'h000, 4'(ENGINES)};

  logic saturation;

  // Writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      trim_pol <= 1'b0;
      coef_hold <= 1'b0;
      trim_hold <= 1'b0;
      track_hold <= 1'b0;
      step_shift <= 24'd0;
      trim_shift <= 6'd0;
      track_shift <= 5'd0;
      mag_threshold <= 18'd0;
      carrier_prog <= 32'd0;
      window <= 32'd0;
    end else if (write) begin
      case (index)
        CONTROL: begin
          enable <= wdata[0];
          trim_pol <= wdata[1];
          coef_hold <= wdata[3];
          trim_hold <= wdata[4];
          track_hold <= wdata[5];
        end
        STEP_SHIFT: begin
          step_shift <= {wdata[29:24], wdata[21:16], wdata[13:8], wdata[5:0]};
        end
        TRIM_SHIFT: begin
          trim_shift <= wdata[5:0];
        end
        TRACK_SHIFT: begin
          track_shift <= wdata[4:0];
        end
        MAG_THRESH: begin
          mag_threshold <= wdata[17:0];
        end
        CARRIER: begin
          carrier_prog <= wdata;
        end
        WINDOW: begin
          window <= wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Write pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_commit_req <= 1'b0;
      carrier_we <= 1'b0;
    end else begin
      host_commit_req <= write & (index == CONTROL) & wdata[2];
      carrier_we <= write & (index == CARRIER);
    end
  end

  // Saturation flag
  // An event in the cycle of a STATUS read is kept for the next read, because
  // the read returns the flag as it stood before that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturation <= 1'b0;
    end else begin
      saturation <= sat_event | (saturation & !status_read);
    end
  end

  // Read multiplexer
  always_comb begin
    case (index)
      ID: rdata = ID_VALUE;
      CONTROL: rdata = {26'd0, track_hold, trim_hold, coef_hold, 1'b0, trim_pol, enable};
      STATUS: rdata = {update_count, seq_state, 4'd0, saturation, host_pending, lock, ready};
      STEP_SHIFT: rdata = {2'd0, step_shift[23:18], 2'd0, step_shift[17:12],
                           2'd0, step_shift[11:6], 2'd0, step_shift[5:0]};
      TRIM_SHIFT: rdata = {26'd0, trim_shift};
      TRACK_SHIFT: rdata = {27'd0, track_shift};
      MAG_THRESH: rdata = {14'd0, mag_threshold};
      CARRIER: rdata = carrier_prog;
      WINDOW: rdata = window;
      ESTIMATE: rdata = estimate;
      PHASE: rdata = {15'd0, phase_valid, phase};
      default: rdata = 32'd0;
    endcase
  end

endmodule
