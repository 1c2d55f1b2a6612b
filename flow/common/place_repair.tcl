# ============================================================================
# place_repair.tcl   Setup repair before detailed placement
# ============================================================================
# The stock placement stage repairs only slew, capacitance and fanout. Paths
# are repaired for setup here, on placement estimates and ideal clocks, so
# that the placed figures are those that the clock tree stage starts from.
# Hold waits for the tree.

source flow/common/dont_use.tcl

# A port's buffer can be taken out by setup repair, which leaves the port's
# logic unbuffered; the fast grade's tile lost cmt_host's so (run record
# fast_03). Where the level asks for it, the buffers stay.
if {$::env(KEEP_PORT_BUFFERS)} {
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[regexp {^(input|output)[0-9]+$} [[$iterm getInst] getName]]} {
        lappend port_buffers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $port_buffers]
  utl::info FLW 961 "[llength $port_buffers] port buffers kept through repair"
}

estimate_parasitics -placement
repair_timing_helper -setup
