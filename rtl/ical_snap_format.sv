// ============================================================================
// ical_snap_format.sv   Snapshot word delay and field packing
// ============================================================================

module ical_snap_format #(
  parameter int STAGES = 5
) (
  input  logic [STAGES-1:0]  stage_clk,
  input  logic               rst_n,
  input  logic [15:0]        y,
  input  logic signed [15:0] x3,
  input  logic [14:0]        x2,
  input  logic signed [11:0] x,
  output logic [63:0]        snap_wdata
);

  // The low four bits of x16 and the top bit of x2 are always zero, so they are
  // added at the output and not stored.

  localparam int FIELD_BITS = 16 + 16 + 15 + 12;

  logic [FIELD_BITS-1:0]             fields_in;
  logic [STAGES-1:0][FIELD_BITS-1:0] fields;
  logic [15:0]                       y_out;
  logic [15:0]                       x3_out;
  logic [14:0]                       x2_out;
  logic [11:0]                       x_out;

  assign fields_in = {y, x3, x2, x};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [FIELD_BITS-1:0] previous;
    logic [FIELD_BITS-1:0] held;

    if (stage == 0) begin : g_first
      assign previous = fields_in;
    end else begin : g_next
      assign previous = fields[stage-1];
    end

    always_ff @(posedge stage_clk[stage]) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= previous;
      end
    end

    assign fields[stage] = held;
  end

  // {y, x3, x2, x16}
  assign {y_out, x3_out, x2_out, x_out} = fields[STAGES-1];
  assign snap_wdata = {y_out, x3_out, 1'b0, x2_out, x_out, 4'b0000};

endmodule
