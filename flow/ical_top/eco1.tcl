# ============================================================================
# eco1.tcl   Functional ECO 1 on the signed-off, routed top
# ============================================================================
# Run in a session of the flow on the routed database of the top's repair
# stage. The changed cones of the patched synthesis are taken in, the gates
# that they leave dead are removed, the new cells are placed in free sites
# with every start cell locked, the new registers join the clock tree and
# the shortest scan chains, and only the nets that changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/common/dont_use.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO1_RESULTS_DIR)
set checks [open $::env(ECO1_CHECKS) w]

# Worst slacks of both corners on the extracted wires
proc record {checks stage} {
  set spef $::env(ECO1_RESULTS_DIR)/eco1_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner {slow fast} {
    puts $checks [format "%s_%s_setup_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    puts $checks [format "%s_%s_hold_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
  }
  puts $checks "${stage}_slew_violations [sta::max_slew_violation_count]"
  puts $checks "${stage}_capacitance_violations [sta::max_capacitance_violation_count]"
  flush $checks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names from Verilog keep their brackets escaped in the database, as the
# flow's own register names do.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {block name} {
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

record $checks before

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
write_verilog $out/start.v
exec python3 flow/ical_top/eco1_cones.py --liberty {*}$::env(ECO1_LIBERTY) \
  --released $::env(ECO1_RELEASED) --patched $::env(ECO1_PATCHED) --routed $out/start.v \
  --edits $out/edits.tsv --named $::env(ECO1_NAMED) --report $::env(ECO1_REPORTS)/eco1_cones.txt \
  >@ stdout 2>@ stderr

# Start cells and their places
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Registers become their scan twins; every other cell is the patched
# synthesis's own.
set scan_map [dict create]
foreach pair $::env(ECO1_SCAN_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}

proc scan_twin {scan_map master} {
  regexp {^([^_]+)(_.*)$} $master -> stem suffix
  if {![dict exists $scan_map $stem]} {
    utl::error FLW 970 "no scan twin for register cell $master"
  }
  return [dict get $scan_map $stem]$suffix
}

set new_cells {}
set new_registers {}
set touched [dict create]
set sweeps {}
set siblings [dict create]
set clock_of [dict create]
set copies [dict create]
set edits [open $out/edits.tsv]
foreach line [split [read $edits] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell - register {
      lassign $fields kind name master
      if {$kind eq "register"} {
        set master [scan_twin $scan_map $master]
      }
      set cell [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
      if {$cell eq "NULL"} {
        utl::error FLW 971 "cannot make $name of $master"
      }
      lappend new_cells $cell
      if {$kind eq "register"} {
        lappend new_registers $cell
      }
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set iterm [[find_inst $block $name] findITerm $pin]
      set net [find_net $block $net_name]
      if {$iterm eq "NULL" || $net eq "NULL"} {
        utl::error FLW 972 "cannot connect $name/$pin to $net_name"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    sweep {
      lappend sweeps [lindex $fields 1]
    }
    sibling {
      lassign $fields kind group name pin
      dict lappend siblings $group [list $name $pin]
    }
    clock {
      lassign $fields kind name pin group
      dict set clock_of [db_name $name] [list $pin $group]
    }
    copy {
      lassign $fields kind net_name member
      dict lappend copies $net_name $member
    }
  }
}
close $edits

# Gates left without a load, back from the old inputs of the changed registers
set removed {}
proc sweep {block net_name removed_name} {
  upvar $removed_name removed
  set net [find_net $block $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
  }
  foreach inst $drivers {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $block $input removed
  }
}
foreach net_name $sweeps {
  sweep $block $net_name removed
}
foreach net_name [dict keys $touched] {
  if {[$block findNet $net_name] eq "NULL"} {
    dict unset touched $net_name
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells, every start cell locked
# ----------------------------------------------------------------------------
# A new cell goes first to the mean of the drivers of its inputs and of the
# loads of its outputs, so that it lies beside the logic it joins; rounds
# of the same rule move cells that join only new cells.
set placed [dict create]
foreach cell $new_cells {
  dict set placed [$cell getName] 0
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    set points {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || ([$iterm isInputSignal] && ![$other isOutputSignal])
            || ([$iterm isOutputSignal] && ![$other isInputSignal])} {
          continue
        }
        if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]]} {
          lappend points [centre $inst]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      dict set placed [$cell getName] 1
    }
  }
}

# A new register of a unit that is held in a region joins that region, as
# the unit's other registers do.
set regions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [$inst getRegion] ne "NULL"} {
    dict set regions [lindex [split [$inst getName] .] 0] [$inst getRegion]
  }
}
foreach cell $new_registers {
  set unit [lindex [split [$cell getName] .] 0]
  if {[dict exists $regions $unit]} {
    set region [dict get $regions $unit]
    $region addInst $cell
    set box [lindex [$region getBoundaries] 0]
    lassign [$cell getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$cell getMaster] getWidth])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
  }
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# A new load of a buffered net takes the copy whose driver is nearest.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $copies [$net getName]]} {
      continue
    }
    set best $net
    set best_distance -1
    foreach member [dict get $copies [$net getName]] {
      set candidate [find_net $block $member]
      if {$candidate eq "NULL"} {
        continue
      }
      set driver [driver_of $candidate]
      if {$driver eq ""} {
        continue
      }
      set far [distance [centre $driver] [centre $cell]]
      if {$best_distance < 0 || $far < $best_distance} {
        set best $candidate
        set best_distance $far
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Clock tree and scan
# ----------------------------------------------------------------------------
# A new register takes the leaf net of the nearest register that shares its
# clock source in the patched netlist, and that register's scan enable.
foreach cell $new_registers {
  lassign [dict get $clock_of [$cell getName]] pin group
  set best ""
  set best_distance 0
  foreach sibling [dict get $siblings $group] {
    lassign $sibling name sibling_pin
    set inst [find_inst $block $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]
        || [[$inst findITerm $sibling_pin] getNet] eq "NULL"} {
      continue
    }
    set far [distance [centre $inst] [centre $cell]]
    if {$best eq "" || $far < $best_distance} {
      set best $inst
      set best_distance $far
      set best_pin $sibling_pin
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "no clock leaf for [$cell getName]"
  }
  set leaf [[$best findITerm $best_pin] getNet]
  [$cell findITerm $pin] connect $leaf
  dict set touched [$leaf getName] 1
  set enable [[$best findITerm SE] getNet]
  [$cell findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

# Scan inputs of a top segment's compute part, back from the lockup latch
# before the tile to the fabric lockup latch or the scan input port
proc compute_links {latch} {
  set links [list [$latch findITerm D]]
  set net [[$latch findITerm D] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]]} {
      return $links
    }
    set driver [driver_of $net]
    set stem [lindex [split [[$driver getMaster] getName] _] 0]
    switch -regexp -- $stem {
      {^SDF} { lappend links [$driver findITerm SI]; set net [[$driver findITerm SI] getNet] }
      {^DLL} { return $links }
      {^(BUF|HB|INV)} { set net [[$driver findITerm A] getNet] }
      default { utl::error FLW 974 "scan segment of [$latch getName] passes [$driver getName]" }
    }
  }
  utl::error FLW 975 "scan segment of [$latch getName] does not end"
}

proc segment_length {latch} {
  set count 0
  set net [[$latch findITerm D] getNet]
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]]} {
      return $count
    }
    set driver [driver_of $net]
    set stem [lindex [split [[$driver getMaster] getName] _] 0]
    switch -regexp -- $stem {
      {^SDF} { incr count; set net [[$driver findITerm SI] getNet] }
      {^DLL} { set net [[$driver findITerm D] getNet] }
      {^(BUF|HB|INV)} { set net [[$driver findITerm A] getNet] }
      default { utl::error FLW 974 "scan segment of [$latch getName] passes [$driver getName]" }
    }
  }
  utl::error FLW 975 "scan segment of [$latch getName] does not end"
}

# The segments stay within one flip-flop of each other: every segment ends
# with m or m + 1, so each first takes what it lacks of m and the rest go to
# segments below m + 1. Within these bounds a register goes to the nearest
# link of a segment, the closest pairs first, and sits ahead of that link.
set chains {}
set lengths [dict create]
for {set chain 0} {$chain < $::env(ECO1_SCAN_CHAINS)} {incr chain} {
  set latch [$block findInst scan_lockup_tile_$chain]
  if {$latch eq "NULL"} {
    utl::error FLW 976 "no lockup latch scan_lockup_tile_$chain"
  }
  lappend chains $latch
  dict set lengths $chain [segment_length $latch]
}
puts $checks "scan_segments_before [lsort -integer -unique [dict values $lengths]]"
set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $new_registers]}]
set floor [expr {$total / [llength $chains]}]
set pairs {}
foreach cell $new_registers {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set near -1
    foreach link [compute_links [lindex $chains $chain]] {
      set far [distance [centre [$link getInst]] [centre $cell]]
      if {$near < 0 || $far < $near} {
        set near $far
      }
    }
    lappend pairs [list $near [$cell getName] $chain]
  }
}
set pairs [lsort -integer -index 0 [lsort -index 1 $pairs]]
set joined [dict create]
foreach bound [list $floor [expr {$floor + 1}]] {
  foreach pair $pairs {
    lassign $pair far name chain
    if {[dict exists $joined $name] || [dict get $lengths $chain] >= $bound} {
      continue
    }
    dict set joined $name $chain
    dict incr lengths $chain
  }
}
foreach cell $new_registers {
  if {![dict exists $joined [$cell getName]]} {
    utl::error FLW 977 "[$cell getName] found no scan segment"
  }
  set chain [dict get $joined [$cell getName]]
  set best ""
  foreach link [compute_links [lindex $chains $chain]] {
    set far [distance [centre [$link getInst]] [centre $cell]]
    if {$best eq "" || $far < $best_distance} {
      set best $link
      set best_distance $far
    }
  }
  set from [$best getNet]
  $best disconnect
  [$cell findITerm SI] connect $from
  $best connect [[$cell findITerm QN] getNet]
  dict set touched [$from getName] 1
  dict set touched [[[$cell findITerm QN] getNet] getName] 1
  puts $checks "scan_chain_$chain [$cell getName] ahead of [[$best getInst] getName]"
}
puts $checks "scan_segments_after [lsort -integer -unique [dict values $lengths]]"

# ----------------------------------------------------------------------------
# Repair of the changed nets
# ----------------------------------------------------------------------------
# Every start cell and every net that the change did not touch is held, so
# that the repairs buffer and size only what the change made; start cells
# stay locked while the new ones are legalized.
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc repair_changed {block start open} {
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set before [dict create]
  foreach name [dict keys $open] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set before $name [pins_of $net]
    }
  }
  # The setup repair legalizes the cells that it sizes, and that moved a held
  # start cell beside them, so the start cells are locked from here on.
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set cells_before [llength [$block getInsts]]
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO1_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }

  # Nets that the repair split or moved lose their wires too
  set changed {}
  dict for {name pins} $before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [pins_of $net] ne $pins} {
      lappend changed $name
    }
  }
  return [list [expr {[llength [$block getInsts]] - $cells_before}] $changed]
}

proc destroy_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc unrouted {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc route_changed {checks block names round} {
  destroy_wires $block $names
  global_route -end_incremental -congestion_report_file $::env(ECO1_REPORTS)/congestion_eco1_$round.rpt
  detailed_route -output_drc $::env(ECO1_REPORTS)/eco1_drc_$round.rpt -verbose 1
  set drc [open $::env(ECO1_REPORTS)/eco1_drc_$round.rpt]
  puts $checks "router_violations_$round [regexp -all {violation type} [read $drc]]"
  close $drc
}

# First round on placement estimates, before the changed nets are routed
estimate_parasitics -placement
lassign [repair_changed $block $start $touched] added changed
puts $checks "repair_cells_added_placed $added"
global_connect
destroy_wires $block [dict keys $touched]
set rerouted [dict create]
foreach name [unrouted $block] {
  dict set rerouted $name 1
}
route_changed $checks $block {} placed

# A second round on the extracted wires where the first left less than the
# margins
record $checks routed
if {[worst_slack -max] < $::env(ECO1_SETUP_MARGIN) || [worst_slack -min] < $::env(ECO1_HOLD_MARGIN)} {
  global_route -start_incremental
  lassign [repair_changed $block $start $rerouted] added changed
  puts $checks "repair_cells_added_routed $added"
  global_connect
  destroy_wires $block $changed
  foreach name [concat $changed [unrouted $block]] {
    dict set rerouted $name 1
  }
  route_changed $checks $block $changed routed
}
set open [open $out/eco1_nets.txt w]
foreach name [dict keys $rerouted] {
  puts $open $name
}
close $open
set rerouted [dict size $rerouted]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# Against the start, fill aside: cells that are new, gone, of another
# master, or elsewhere.
set added {}
set final [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set final [$inst getName] 1
  if {![dict exists $start [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set removed {}
set moved 0
set resized 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  lassign $place x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
    puts $checks "moved_cell $name from $x $y $orient to [$inst getLocation] [$inst getOrient]"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
puts $checks "cells_added [llength $added]"
puts $checks "registers_added [llength $new_registers]"
puts $checks "cells_removed [llength $removed]"
puts $checks "cells_resized $resized"
puts $checks "cells_moved $moved"
puts $checks "nets_rerouted $rerouted"
set names [open $out/eco1_cells.txt w]
foreach name $added {
  puts $names "added $name"
}
foreach name $removed {
  puts $names "removed $name"
}
foreach cell $new_registers {
  puts $names "register [$cell getName]"
}
close $names

record $checks after

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc

# Both modes on the written database
source flow/common/time_modes.tcl
time_modes $checks eco1 func $out/eco1_after.spef shift $::env(ECO1_SHIFT_SDC)
close $checks
