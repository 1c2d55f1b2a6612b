// ============================================================================
// ical_cfg_handshake.sv   Reset handshake of the configuration crossing
// ============================================================================

module ical_cfg_handshake (
  input  logic fab_clk,
  input  logic fab_rst_n,
  output logic fab_freeze,
  output logic fab_clear,

  input  logic clk,
  input  logic rst_n,
  output logic cmp_freeze,
  output logic cmp_clear
);

  logic fab_hold;
  logic fab_cleared;
  logic request_seen;
  logic echo_seen;

  logic request;
  logic echo;
  logic hold_seen;

  // Fabric half
  // The fabric side clears its pointers only once the echo shows that the
  // compute side has stopped reading them, and drops its hold one cycle later
  // so that the cleared pointers lead the falling hold through the synchronizers.
  always_ff @(posedge fab_clk) begin
    fab_hold <= !fab_rst_n | request_seen | (fab_hold & !fab_cleared);
    fab_cleared <= fab_rst_n & fab_hold & (fab_cleared | echo_seen);
  end

  assign fab_clear = fab_hold & echo_seen;
  assign fab_freeze = !fab_rst_n | fab_hold | request_seen | echo_seen;

  ical_sync u_request_sync (
    .clk (fab_clk),
    .d   (request),
    .q   (request_seen)
  );

  ical_sync u_echo_sync (
    .clk (fab_clk),
    .d   (echo),
    .q   (echo_seen)
  );

  // Compute half
  // The request stays up until the fabric hold has been seen for two cycles,
  // so that even a reset of a few clk cycles reaches the slower fabric clock.
  // The freeze is registered for timing. In its late cycle a fetch or a push
  // can still happen, but the pointer clear wins over both, and the fabric
  // side touches nothing until it has seen the echo.
  always_ff @(posedge clk) begin
    request <= !rst_n | (request & !(echo & hold_seen));
    echo <= hold_seen;
    cmp_freeze <= !rst_n | request | echo | hold_seen;
  end

  assign cmp_clear = hold_seen;

  ical_sync u_hold_sync (
    .clk (clk),
    .d   (fab_hold),
    .q   (hold_seen)
  );

endmodule
