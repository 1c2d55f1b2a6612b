# ============================================================================
# post_cts.tcl   SRAM clocks onto the register tree, then repair
# ============================================================================
# Each SRAM's clock pin gets a buffer of its own, a copy of the leaf buffer
# of the nearest register that is clocked from the clk port through buffers
# alone, driven from that leaf buffer's input. The SRAM is then clocked with
# its feeder's registers, without loading their leaf net. A leaf behind a
# clock gate would clock the memory only in the cycles of that gate's
# enable.

set block [ord::get_db_block]
set ::top_clock_port_net [[$block findBTerm clk] getNet]
set ::top_ungated [dict create]

# 1 if the net is reached from the clk port through buffers alone
proc from_port_through_buffers {net} {
  set seen {}
  set verdict 0
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::top_ungated $name]} {
      set verdict [dict get $::top_ungated $name]
      break
    }
    lappend seen $name
    if {$net eq $::top_clock_port_net} {
      set verdict 1
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach name $seen {
    dict set ::top_ungated $name $verdict
  }
  return $verdict
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] ne "CORE"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![from_port_through_buffers [$clock getNet]]} {
    continue
  }
  set box [$inst getBBox]
  lappend leaves [list [$clock getNet] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} {
  utl::error FLW 972 "no register is clocked from clk through buffers alone"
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

  # The leaf's buffer and the net into it
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq ""} {
    utl::error FLW 973 "leaf net [$best getName] has no buffer to copy"
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "[$sram getName]_clock"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 971 [format "%s/clk on a copy of %s, fed from %s, %.1f um from its leaf" \
    [$sram getName] [$leaf_buffer getName] [$parent getName] [expr {$distance / 1000.0}]]
}
global_connect
detailed_placement

source flow/common/post_cts.tcl
