# ============================================================================
# pdn.tcl   Tile power grid, M1 and M2 rails, M5 and M6 straps
# ============================================================================
# VDD and VSS straps alternate at half the pitch on both strap layers. The
# M6 straps, which are the tile's supply pins, are placed symmetric about the
# middle of the core, so that a copy mirrored about the x axis (MX) shows the
# same strap of the same net at every height for the top's via stacks.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $units}]

set pitch 5.4
set m5_width 0.12
set m6_width 0.288
set half [expr {$pitch / 2}]

# The offset places a strap's centre line. An even number of half pitches
# between the first and the last strap makes both nets mirror.
set steps [expr {2 * int(($core_height - $m6_width) / $pitch)}]
set m6_offset [expr {($core_height - $steps * $half) / 2}]

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing [expr {$half - $m5_width}] \
  -pitch $pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing [expr {$half - $m6_width}] \
  -pitch $pitch -offset [format %.3f $m6_offset]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
