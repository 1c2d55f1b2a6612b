# ============================================================================
# repair.sdc   Tile constraints with the repair margins of its context
# ============================================================================

source constraints/ical_tile.sdc

# ----------------------------------------------------------------------------
# Accumulator margins
# ----------------------------------------------------------------------------
# Timed flat in the top, the engines' stage 1 and 2 adders lose setup and
# hold to the timer's term for inputs that switch together, which the tile
# timed alone leaves off. Their registers keep larger margins than the rest.
# A clock uncertainty on a register's clock pin replaces the clock's own,
# and the repair adds every register's margin on top.
set accumulator [get_pins {g_engine*.u_engine.addend_1*/CLK g_engine*.u_engine.sum*/CLK}]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $::env(ACCUMULATOR_SETUP_EXTRA)}] $accumulator
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ACCUMULATOR_HOLD_EXTRA)}] $accumulator

# Gradient margins, where the grade keeps them
if {$::env(GRADIENT_HOLD_EXTRA) ne ""} {
  set gradient [get_pins {u_gradient.total*/CLK u_gradient.arrivals*/CLK u_gradient.fresh*/CLK u_gradient.group_done*/CLK}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(GRADIENT_HOLD_EXTRA)}] $gradient
}
