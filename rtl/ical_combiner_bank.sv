// ============================================================================
// ical_combiner_bank.sv   Eight-entry shift store of twiddled results
// ============================================================================

module ical_combiner_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        shift,
  input  logic [63:0] data_in,
  output logic [63:0] data_out
);

  logic        bank_clk;
  logic [63:0] entry [8];

  ical_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // Each stage holds the complement of the one before, so that the inverted
  // output of one flip-flop drives the next directly.
  always_ff @(posedge bank_clk) begin
    entry[0] <= data_in;
    for (int k = 1; k < 8; k++) begin
      entry[k] <= ~entry[k - 1];
    end
  end

  assign data_out = ~entry[7];

endmodule
