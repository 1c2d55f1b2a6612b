# ============================================================================
# revision_cells.tcl   Revision cells beside the read multiplexer
# ============================================================================
# Both ties of a bit stand side by side at the gate that reads the bit, so
# that the bit moves from one to the other by a change of its short net in
# the lower metals alone.

set block [ord::get_db_block]

foreach bit {0 1 2 3} {
  set pair {}
  set load ""
  foreach side {high low} {
    set inst [$block findInst "u_cfg.u_regs.g_revision\[$bit\].u_bit.u_$side"]
    if {$inst eq "NULL"} {
      utl::error FLW 977 "revision bit $bit has no $side cell"
    }
    lappend pair $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            set load [$sink getInst]
          }
        }
      }
    }
  }
  if {$load eq ""} {
    utl::error FLW 978 "revision bit $bit drives no gate"
  }
  set box [$load getBBox]
  set x [$box xMin]
  foreach inst $pair {
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  utl::info FLW 979 "revision bit $bit beside [$load getName]"
}
