# ============================================================================
# spares.tcl   Spare cell clusters for metal-only changes
# ============================================================================
# Sourced after global placement. A cluster of SPARE_CELLS stands at each
# point of a grid of SPARE_PITCH um over the core, moved off the macros, every
# SPARE_PITCH um along the strips of SPARE_STRIPS, and at the centre of each
# unit of SPARE_UNITS. Gate inputs, flop data and scan
# inputs are tied low by the cluster's own tie cell, and outputs stay open.
# Flops are clocked from the clock port's net, so the tree builder gives them
# a leaf, and their scan enable joins the nearest leaf of the base's, so
# that a later change touches neither net.

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $units)}]
set halo [expr {round($::env(SPARE_MACRO_HALO) * $units)}]
set prefix spare

# Masters
set masters {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_TIE_CELL)] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare cell $name is not in the libraries"
  }
  dict set masters $name $master
}

# Nets that the flops join. The scan enable is taken from the leaf of its
# buffer tree nearest each cluster: hung on one net, the spares of the whole
# top made a wire that no repair touches, since case analysis holds it.
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]
set enable_sinks {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend enable_sinks [list [[$inst getBBox] xCenter] [[$inst getBBox] yCenter] [$iterm getNet]]
  }
}
if {![llength $enable_sinks]} {
  utl::error FLW 971 "no scan enable net found for the spare flops"
}

proc nearest_enable {sinks x y} {
  set best ""
  set best_distance inf
  foreach sink $sinks {
    lassign $sink sx sy net
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Macro boxes, with the halo. A strip narrower than SPARE_MIN_GAP between a
# macro and the core's edge holds the port cells and no cluster, so the box
# reaches the edge there.
set gap [expr {round($::env(SPARE_MIN_GAP) * $units)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x0 - [$core xMin] < $gap} { set x0 [$core xMin] }
    if {$y0 - [$core yMin] < $gap} { set y0 [$core yMin] }
    if {[$core xMax] - $x1 < $gap} { set x1 [$core xMax] }
    if {[$core yMax] - $y1 < $gap} { set y1 [$core yMax] }
    lappend blocked [list $x0 $y0 $x1 $y1]
  }
}

# A point inside a macro goes to the nearest free point on its halo's edge
proc free_point {x y blocked core} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves {}
      if {$x0 > [$core xMin]} { lappend moves [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] }
      if {$x1 < [$core xMax]} { lappend moves [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] }
      if {$y0 > [$core yMin]} { lappend moves [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] }
      if {$y1 < [$core yMax]} { lappend moves [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]] }
      set best [lindex [lsort -integer -index 0 $moves] 0]
      return [free_point [lindex $best 1] [lindex $best 2] $blocked $core]
    }
  }
  return [list $x $y]
}

# Grid points, one cluster within half a pitch of another at most
set sites {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lassign [free_point $x $y $blocked $core] fx fy
    set near 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $fx, [lindex $site 1] - $fy) < $pitch / 2} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend sites [list $fx $fy grid]
    }
  }
}

# Strips along the pin edges take only their own members, so each gets
# clusters of its own inside it, one every pitch
set strip_patterns [expr {[info exists ::env(SPARE_STRIPS)] ? $::env(SPARE_STRIPS) : ""}]
foreach region [$block getRegions] {
  set strip 0
  foreach pattern $strip_patterns {
    if {[string match $pattern [$region getName]]} {
      set strip 1
    }
  }
  if {!$strip} {
    continue
  }
  foreach box [$region getBoundaries] {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] - [$box xMin] < $pitch} {
      lappend sites [list [expr {([$box xMin] + [$box xMax]) / 2}] $y [$region getName]]
      continue
    }
    for {set x [expr {[$box xMin] + $pitch / 2}]} {$x < [$box xMax]} {incr x $pitch} {
      lappend sites [list $x $y [$region getName]]
    }
  }
}

# Units most likely to change, at the centre of their cells
foreach unit $::env(SPARE_UNITS) {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] || [string match "${unit}/*" [$inst getName]]} {
      incr sum_x [[$inst getBBox] xCenter]
      incr sum_y [[$inst getBBox] yCenter]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 972 "spare unit $unit has no cells"
  }
  lassign [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}] $blocked $core] fx fy
  lappend sites [list $fx $fy $unit]
}

# Clusters
set tie_master [dict get $masters $::env(SPARE_TIE_CELL)]
set spares {}
set number 0
foreach site $sites {
  lassign $site x y origin
  set cluster [format "%s_c%02d" $prefix $number]
  incr number

  set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block ${cluster}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  lappend spares $tie

  set enable_net [nearest_enable $enable_sinks $x $y]
  set index 0
  foreach name $::env(SPARE_CELLS) {
    set master [dict get $masters $name]
    set inst [odb::dbInst_create $block $master ${cluster}_[string tolower [lindex [split $name _] 0]]_$index]
    incr index
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$master isSequential] && $pin eq "SE"} {
        $iterm connect $enable_net
      } else {
        $iterm connect $low
      }
    }
    lappend spares $inst
  }
  utl::info FLW 973 "$cluster at ([expr {double($x) / $units}], [expr {double($y) / $units}]) um, $origin"
}

# A cluster that stands in a region joins it, since legalization keeps every
# other cell out
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach inst $spares {
      set location [$inst getLocation]
      if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
          && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}

global_connect

# Gates and ties are held through repair; the tree builder stops at a held
# flop, so flops stay free.
set held {}
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {![$master isSequential]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets "${prefix}_c*_low"]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [string first ${prefix}_ [$inst getName]] != 0} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
utl::info FLW 974 [format "%d spare clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $sites] [llength $spares] $area [expr {100.0 * $area / $cell_area}] $cell_area]
