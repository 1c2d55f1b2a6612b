// ============================================================================
// ical_pkg.sv   Sizes and schedule constants
// ============================================================================

package ical_pkg;

  // Sizing
  localparam int ENGINES = 3;
  localparam int RECURSIONS = 24 / ENGINES;
  localparam int SNAP_WORDS = 256;

  // Update schedule
  localparam int REPLAY_STEPS = SNAP_WORDS * RECURSIONS + 8;
  localparam int REPLAY_CYCLES = 2 + REPLAY_STEPS;
  localparam int Y_PER_ENGINE = (6 + ENGINES - 1) / ENGINES;
  localparam int FINISH_CYCLES = 2 * RECURSIONS + 4 * Y_PER_ENGINE + 8;
  localparam int COMBINE_CYCLES = 120;
  localparam int CORRELATE_CYCLES = (36 + ENGINES - 1) / ENGINES + 10;
  localparam int UPDATE_CYCLES = 24;
  localparam int CL = FINISH_CYCLES + COMBINE_CYCLES + CORRELATE_CYCLES + UPDATE_CYCLES;

  // Corrector
  localparam int CORRECTOR_STAGES = 10;

endpackage
