// ============================================================================
// ical_tile_pkg.sv   Tile issue codes and engine recursion maps
// ============================================================================

package ical_tile_pkg;

  import ical_pkg::*;

  // Issue kinds at the engine operand stage
  localparam logic [2:0] ISSUE_NONE   = 3'd0;
  localparam logic [2:0] ISSUE_STEP   = 3'd1;
  localparam logic [2:0] ISSUE_RE     = 3'd2;
  localparam logic [2:0] ISSUE_IM     = 3'd3;
  localparam logic [2:0] ISSUE_KERNEL = 3'd4;
  localparam logic [2:0] ISSUE_CORR   = 3'd5;

  // Engine pipeline
  localparam int PIPE_STAGES = 4;
  localparam int INDEX_BITS = 5;
  localparam int PARTIAL_BITS = 52;
  localparam int GRADIENT_BITS = 53;

  // Recursion k = ENGINES r + e, signal k / 6, bin k % 6
  function automatic int recursion_signal(input int engine, input int r);
    return (engine + ENGINES * r) / 6;
  endfunction

  function automatic int recursion_bin(input int engine, input int r);
    return (engine + ENGINES * r) % 6;
  endfunction

  // Work of one engine
  function automatic int y_recursions(input int engine);
    return (6 - engine + ENGINES - 1) / ENGINES;
  endfunction

  function automatic int corr_products(input int engine);
    return 2 * (RECURSIONS - y_recursions(engine));
  endfunction

  // Width of a counter of count values
  function automatic int bits_for(input int count);
    int bits;
    bits = 1;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  // Slot work
  localparam int FINISH_ISSUES = 2 * RECURSIONS + 4 * Y_PER_ENGINE;
  localparam int FINISH_DONE = FINISH_ISSUES + PIPE_STAGES;
  localparam int CORR_ISSUES = corr_products(ENGINES - 1);

endpackage
