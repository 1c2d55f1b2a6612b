// ============================================================================
// ICGx1_ASAP7_75t_R.sv   Behavioural clock gate for simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // Transparent while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // An enable that is not known to be high gives no pulse. A register in RTL
  // takes a rise to X as a clock edge, so passing X would reset registers
  // whose reset edge is not assured.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
