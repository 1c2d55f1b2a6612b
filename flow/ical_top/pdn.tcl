# ============================================================================
# pdn.tcl   Top power grid, M9 and M8 mesh over the tiles
# ============================================================================
# The top's own cells get rails on M1 and M2 and straps on M5 and M6, as in
# the tile. M9 (vertical) and M8 (horizontal) straps cover the whole die and
# carry the current from the bumps. Via stacks, placed after the grid, join
# M9 to every M6 strap that they cross, the tiles' supply pins included. M7
# has no straps.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# ----------------------------------------------------------------------------
# Standard cells: rails, M5 and M6
# ----------------------------------------------------------------------------
set pitch 5.4
set half [expr {$pitch / 2}]
set m5_width 0.12
set m6_width 0.288

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$half - $m5_width}] \
  -pitch $pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$half - $m6_width}] \
  -pitch $pitch -offset 0.3

# ----------------------------------------------------------------------------
# Mesh: M8 and M9
# ----------------------------------------------------------------------------
# Every M8 strap lies on an M6 strap of its own net, VSS on the first and
# VDD one and a half M6 pitches further, so that it stands 2.7 um from the
# M6 straps of the other net and shades none of them from the via stacks.
# The ground bumps lie on a grid offset by half a pitch, so the west and
# east ends of the die are up to 45 um from one. M8 is as wide as single
# cuts allow (under 1.805 um), and M9 repeats every M6 pitch, its nets
# alternating at half of it with the wide-metal spacing of 1 um between.
set m9_width 1.6
set m9_pitch $pitch
set m8_width 1.8
set m8_pitch [expr {4 * $pitch}]

add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {0.3 + $pitch}] \
  -nets VSS
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {0.3 + 2.5 * $pitch}] \
  -nets VDD
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0 -extend_to_boundary

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# M9 reaches M6 through the stacks of via_stacks.tcl, placed after the grid.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Their supply pins are M4 bars across the macro, crossed by M5 straps.
define_pdn_grid -name srams -macro -cells $::env(SRAM_MACRO) -grid_over_boundary \
  -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing [expr {$half / 2 - $m5_width}] \
  -pitch $half -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
