# ============================================================================
# regions.tcl   Placement regions of the top's units and port registers
# ============================================================================
# The registers of each unit, found by their hierarchical names, are held
# in a region with the gates that feed them alone; the other gates follow.
# The configuration sits at the west end of the spine beside its pins, and
# the sequencer in the middle, so that the step enable reaches every tile
# and SRAM over about half the die. Each port register stands in the
# strip along its edge, under or over the column of its lane, with the gates
# between it and its pin, in a region that takes no other cells. The ports
# get no buffers of the flow's own, which would stand outside it.

set block [ord::get_db_block]
set units [$block getDefUnits]
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set width [expr {$east - $west}]
lassign $::env(TOP_SPINE_Y) spine_low spine_high
set spine_low [expr {round($spine_low * $units)}]
set spine_high [expr {round($spine_high * $units)}]
set south_top [expr {round($::env(TOP_SOUTH_ROW_Y) * $units)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set north_bottom [expr {round(($::env(TOP_NORTH_ROW_Y) + $::env(TOP_TILE_SIZE)) * $units)}]

proc span {west width from to} {
  return [list [expr {$west + round($from * $width)}] [expr {$west + round($to * $width)}]]
}

# name {x1 x2 y1 y2} prefixes
set regions [list \
  configuration [concat [span $west $width 0.00 0.11] $spine_low $spine_high] {u_cfg} \
  centre        [concat [span $west $width 0.25 0.75] $spine_low $spine_high] {u_combiner u_tracker u_trim} \
  sequencer     [concat [span $west $width 0.45 0.55] $spine_low $spine_high] {u_sequencer}]

# Gates whose every load is a member join the members, up to depth levels
# back, so that the logic in front of a fenced register is not left behind.
proc fan_in_cone {members depth} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set front $members
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          set cell [$driver getInst]
          set master [$cell getMaster]
          if {![$driver isOutputSignal] || [dict exists $inside [$cell getName]]
              || [$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
            continue
          }
          set owned 1
          foreach load [[$driver getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $inside [[$load getInst] getName]]} {
              set owned 0
              break
            }
          }
          if {$owned && [llength [[$driver getNet] getBTerms]] == 0} {
            dict set inside [$cell getName] 1
            lappend next $cell
          }
        }
      }
    }
    lappend members {*}$next
    set front $next
  }
  return $members
}

# Gates whose every input comes from a member join the members, up to
# depth levels forward, so that a port register keeps its output gate.
proc fan_out_cone {members depth} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set front $members
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {![$load isInputSignal] || [dict exists $inside [$cell getName]]
              || [$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
            continue
          }
          set owned 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            foreach driver [[$input getNet] getITerms] {
              if {[$driver isOutputSignal] && ![dict exists $inside [[$driver getInst] getName]]} {
                set owned 0
              }
            }
          }
          if {$owned} {
            dict set inside [$cell getName] 1
            lappend next $cell
          }
        }
      }
    }
    lappend members {*}$next
    set front $next
  }
  return $members
}

proc add_region {block name type box members} {
  lassign $box x1 x2 y1 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $members {
    $region addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------
foreach {name box prefixes} $regions {
  if {$name ni $::env(TOP_REGIONS)} {
    continue
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[lindex [split [$inst getName] ./] 0] in $prefixes} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    utl::error FLW 945 "region $name holds no register of [join $prefixes {, }]"
  }
  set members [fan_in_cone $registers $::env(TOP_REGION_CONE)]

  # Legalization keeps other cells out of a region, so each spans the
  # spine's height and is only as wide as its members need at the region
  # density, at the west edge or centred in its span. Full height lets its
  # wires leave above and below the SRAMs.
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  lassign $box x1 x2 y1 y2
  set wide [expr {$area / $::env(TOP_REGION_DENSITY) / ($y2 - $y1)}]
  set wide [expr {min($x2 - $x1, max($wide, $::env(TOP_REGION_MIN_WIDTH) * $units))}]
  set wide [expr {int(ceil($wide / $site_width)) * $site_width}]
  if {$x1 > $west} {
    set x1 [expr {(($x1 + $x2) / 2 - $wide / 2) / $site_width * $site_width}]
  }
  set box [list $x1 [expr {$x1 + $wide}] $y1 $y2]
  add_region $block $name INCLUSIVE $box $members
  set gates [expr {[llength $members] - [llength $registers]}]
  utl::info FLW 946 [format "region %s: %d registers of %s and %d gates before them, %.2f um wide" \
    $name [llength $registers] [join $prefixes {, }] $gates [expr {double($wide) / $units}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The port of a register: reached from its input through at most depth
# gates, or from its output through at most depth buffers and gates.
proc register_port {inst depth} {
  foreach {direction pins} {back {D} forward {QN Q}} {
    set front {}
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
    for {set level 0} {$level <= $depth && [llength $front]} {incr level} {
      set next {}
      foreach net $front {
        foreach bterm [$net getBTerms] {
          return [$bterm getName]
        }
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {$cell eq $inst || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
            continue
          }
          if {($direction eq "back" && [$iterm isOutputSignal]) || ($direction eq "forward" && [$iterm isInputSignal])} {
            foreach other [$cell getITerms] {
              if {$other ne $iterm && [$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}
                  && (($direction eq "back" && [$other isInputSignal]) || ($direction eq "forward" && [$other isOutputSignal]))} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
      set front $next
    }
  }
  return ""
}

set lane_widths {adc_data 12 trim_code 6 cor_data 16}
set columns $::env(TOP_COLUMNS_X)
set tile [expr {round($::env(TOP_TILE_SIZE) * $units)}]
set column_x [lmap x $columns {expr {round($x * $units)}}]
set middle [list [expr {[lindex $column_x 1] + $tile}] [lindex $column_x 2]]
foreach {strip prefix y1 y2} [list south u_south [$core yMin] $south_top north u_north $north_bottom [$core yMax]] {
  set places [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [lindex [split [$inst getName] ./] 0] ne $prefix} {
      continue
    }
    set port [register_port $inst 3]
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit] && [dict exists $lane_widths $bus]} {
      dict lappend places [expr {$bit / [dict get $lane_widths $bus] / 2}] $inst
    } elseif {$port ne ""} {
      dict lappend places middle $inst
    } else {
      utl::error FLW 947 "port register [$inst getName] reaches no port"
    }
  }
  dict for {place registers} $places {
    if {$place eq "middle"} {
      lassign $middle x1 x2
    } else {
      set x1 [lindex $column_x $place]
      set x2 [expr {$x1 + $tile}]
    }
    set members [fan_out_cone [fan_in_cone $registers $::env(TOP_REGION_CONE)] $::env(TOP_REGION_CONE)]
    add_region $block ${strip}_strip_$place EXCLUSIVE [list $x1 $x2 $y1 $y2] $members
    utl::info FLW 948 "region ${strip}_strip_$place: [llength $registers] port registers and [expr {[llength $members] - [llength $registers]}] gates beside them"
  }
}
