// ============================================================================
// ical_reset_tree.sv   Compute reset synchronizer and registered tree
// ============================================================================

module ical_reset_tree (
  input  logic       clk,
  input  logic       rst_pin_n,
  output logic       sync_rst_n,
  output logic [7:0] tile_rst_n,
  output logic       core_rst_n,
  output logic [3:0] feeder_rst_n,
  output logic       south_rst_n,
  output logic       north_rst_n,
  output logic       tree_released
);

  // Synchronizer at the pin
  ical_sync u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (sync_rst_n)
  );

  // Root at the centre of the spine
  logic root_rst_n;

  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
  end

  // Leaves, one register each, so that every partition leaves reset in the
  // same cycle. Synthesis must keep them apart although they are equal.
  always_ff @(posedge clk) begin
    tile_rst_n <= {8{root_rst_n}};
    core_rst_n <= root_rst_n;
    feeder_rst_n <= {4{root_rst_n}};
    south_rst_n <= root_rst_n;
    north_rst_n <= root_rst_n;
    tree_released <= root_rst_n;
  end

endmodule
