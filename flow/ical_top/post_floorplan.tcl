# ============================================================================
# post_floorplan.tcl   Scan swap, M7 reservation, port buffers and regions
# ============================================================================

source flow/common/scan_swap.tcl
source flow/ical_top/m7_reserve.tcl

# Every port gets a buffer of its own between it and the logic, before the
# regions are drawn, so that the buffer of a port register joins that
# register's strip. The flow's own port buffering stays off, since it comes
# after the regions. Timing-driven placement drops buffers that it finds
# between cells, so these are kept as placed.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# buffer_ports leaves out the inputs that mode func holds by case analysis.
# test_mode reached the tiles with a slew of 1.16 ns at SS; the ECO repairs
# its net from this buffer.
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets $port] -buffer_name ${port}_port
}

set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PORT_BUFFER_CELL)} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]
utl::info FLW 907 "[llength $port_buffers] ports with a buffer of their own"

source flow/ical_top/regions.tcl
