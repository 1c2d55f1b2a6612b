# ============================================================================
# post_cts.tcl   SRAM clocks onto the register tree, then repair
# ============================================================================
# Each SRAM's clock pin joins the leaf net of the nearest register that is
# clocked from clk through the tree alone, not through a clock gate.

set block [ord::get_db_block]

proc leaf_driver_is_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match ICG* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![leaf_driver_is_buffer [$clock getNet]]} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list [$clock getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach sram $::top_sram_clocks {
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set distance 1e18
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $pin connect $best
  utl::info FLW 971 "[$sram getName]/clk on [$best getName]"
}

source flow/common/post_cts.tcl
