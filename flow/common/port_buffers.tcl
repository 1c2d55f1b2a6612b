# ============================================================================
# port_buffers.tcl   Port buffers kept through placement and repair
# ============================================================================
# Timing-driven placement and setup repair take out buffers that they find
# between cells, the buffers of ports too, which leaves a port's logic
# unbuffered. The ports are buffered here, ahead of global placement, and
# the buffers and the ports' own nets are held as they are, so they are
# taken strong enough for the ports' loads and budgets.

source flow/common/dont_use.tcl

# Synthesis buffers go first, as timing-driven placement takes them out, and
# buffer_ports passes over a port that already drives a buffer.
remove_buffers

set block [ord::get_db_block]
set before [lmap inst [$block getInsts] {$inst getName}]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set port_buffers {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $before} {
    lappend port_buffers [$inst getName]
  }
}
set port_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] in $port_buffers} {
      lappend port_nets [[$bterm getNet] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
set_dont_touch [get_nets $port_nets]
utl::info FLW 961 "[llength $port_buffers] port buffers held through placement and repair"
