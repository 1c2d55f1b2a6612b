# ============================================================================
# via_stacks.tcl   M9 to M6 via stacks on the kept M7 tracks
# ============================================================================
# Sourced after the grid is built. Wherever an M9 strap crosses an M6 strap
# of its net, the top's own or a tile's supply pin, a stack of single-cut
# vias (V6, V7, V8) stands on every kept M7 track of the first pattern
# inside the crossing. Those tracks lie one reserved-track pitch apart, so
# the V6 cuts keep the deck's spacing, and each M7 landing is a piece of
# minimum-width wire on its own track. One M8 bar per crossing joins the
# stacks, or the M8 strap of the same net where one covers the crossing. A
# crossing closer to any other M8 strap than its spacing gets no stack.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDefUnits]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set vias [list [$tech findVia VIA67] [$tech findVia VIA78] [$tech findVia VIA89]]
set wide_spacing [expr {round(1.05 * $units)}]
set landing_half [expr {round(0.016 * $units)}]
set bar_margin [expr {round(0.030 * $units)}]

# Kept M7 tracks of the first pattern
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
for {set i 1} {$i < [$grid getNumGridPatternsX]} {incr i} {
  lassign [$grid getGridPatternX $i] origin count step
  if {$origin < $track_origin} {
    lassign [list $origin $count $step] track_origin track_count track_step
  }
}

# Strap and pin shapes by layer and net, as {x1 y1 x2 y2}
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

proc pin_boxes {inst pin layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        MY { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default { utl::error FLW 980 "[$inst getName] in $orient has no via stacks" }
      }
      lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
    }
  }
  return $boxes
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
set straps [dict create]
set bottoms [dict create]
set bars [dict create]
foreach net $nets {
  dict set straps $net [strap_boxes $net $m9]
  dict set bars $net [strap_boxes $net $m8]
  set low [strap_boxes $net $m6]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TILE_MACRO)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net} {
        lappend low {*}[pin_boxes $inst [[$iterm getMTerm] getName] $m6]
      }
    }
  }
  dict set bottoms $net $low
}

# ----------------------------------------------------------------------------
# Stacks
# ----------------------------------------------------------------------------
set stacks 0
set crossings 0
set shaded 0
foreach net $nets {
  set other [lindex $nets [expr {1 - [lsearch $nets $net]}]]
  set swire [odb::dbSWire_create $net ROUTED]
  foreach top [dict get $straps $net] {
    lassign $top tx1 ty1 tx2 ty2
    foreach bottom [dict get $bottoms $net] {
      lassign $bottom bx1 by1 bx2 by2
      set x1 [expr {max($tx1, $bx1)}]
      set x2 [expr {min($tx2, $bx2)}]
      if {$x2 <= $x1 || $by1 >= $ty2 || $by2 <= $ty1 } {
        continue
      }
      set blocked 0
      foreach bar [dict get $bars $other] {
        lassign $bar ox1 oy1 ox2 oy2
        if {$ox1 < $x2 + $wide_spacing && $ox2 > $x1 - $wide_spacing
            && $oy1 < $by2 + $wide_spacing && $oy2 > $by1 - $wide_spacing} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        incr shaded
        continue
      }

      # Under an M8 strap of the same net the stack ends on that strap, whose
      # own vias reach M9. Near its edge, the stack's V8 cuts would crowd the
      # strap's via array, so the crossing gets no stack.
      set onto_strap 0
      foreach bar [dict get $bars $net] {
        lassign $bar ox1 oy1 ox2 oy2
        if {$ox1 >= $x2 + $wide_spacing || $ox2 <= $x1 - $wide_spacing
            || $oy1 >= $by2 + $wide_spacing || $oy2 <= $by1 - $wide_spacing} {
          continue
        }
        if {$oy1 <= $by1 - $bar_margin && $oy2 >= $by2 + $bar_margin && $ox1 <= $x1 && $ox2 >= $x2} {
          set onto_strap 1
        } else {
          set onto_strap -1
          break
        }
      }
      if {$onto_strap < 0} {
        incr shaded
        continue
      }

      # Tracks inside the crossing
      set first [expr {max(0, ($x1 + $bar_margin - $track_origin + $track_step - 1) / $track_step)}]
      set last [expr {min($track_count - 1, ($x2 - $bar_margin - $track_origin) / $track_step)}]
      if {$last < $first} {
        continue
      }
      set y [expr {($by1 + $by2) / 2}]
      for {set i $first} {$i <= $last} {incr i} {
        set x [expr {$track_origin + $i * $track_step}]
        odb::dbSBox_create $swire $m7 [expr {$x - $landing_half}] $by1 [expr {$x + $landing_half}] $by2 DRCFILL
        foreach via [lrange $vias 0 [expr {$onto_strap ? 1 : 2}]] {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
        incr stacks
      }
      if {!$onto_strap} {
        set west [expr {$track_origin + $first * $track_step - $bar_margin}]
        set east [expr {$track_origin + $last * $track_step + $bar_margin}]
        odb::dbSBox_create $swire $m8 $west $by1 $east $by2 STRIPE
      }
      incr crossings
    }
  }
}
utl::info FLW 981 "$stacks via stacks in $crossings crossings of M9 and M6; $shaded crossings shaded by M8 straps"
