# ============================================================================
# pre_cts.tcl   SRAM clocks off, clock root in the middle of the spine
# ============================================================================
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far earlier than the flops that they talk to, so their clock pins leave
# the net here and join the register tree after it is built. The root
# buffer stands in the middle of the spine; the trunk from the pin at the
# middle of the south edge runs up the centre channel to it.

set block [ord::get_db_block]
set ::top_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::top_sram_clocks $inst
  $iterm disconnect
}
utl::info FLW 970 "[llength $::top_sram_clocks] SRAM clock pins held off the tree"

# Root buffer
set port_net [[$block findBTerm clk] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_CELL)] clk_spine_root]
set spine_net [odb::dbNet_create $block clk_spine]
$spine_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $spine_net

set die [$block getDieArea]
set units [$block getDefUnits]
lassign $::env(TOP_SPINE_Y) spine_low spine_high
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {round(($spine_low + $spine_high) / 2 * $units)}]
$root setLocation $x $y
$root setPlacementStatus PLACED
global_connect
detailed_placement
