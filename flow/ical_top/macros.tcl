# ============================================================================
# macros.tcl   Tiles and snapshot SRAMs placed from the data flow
# ============================================================================
# The lane of a tile is the sample bit that reaches its smp_x[0], and the
# lane of an SRAM is the tile that drives its write data. Lane p lies in
# column p / 2, even lanes in the south row (R0) and odd lanes in the north
# row (MX), so that every tile turns its pin edge to the spine. The two
# SRAMs of a column stand in the spine with their pin edges facing each
# other across the feeder gap, which is centred on the tiles' snapshot pins.

set block [ord::get_db_block]
set tile_cell $::env(TILE_MACRO)
set sram_cell $::env(SRAM_MACRO)

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# Inputs of the cells that drive a net, and ports on it
proc fan_in {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found [$input getNet]
      }
    }
  }
  return $found
}

# First port matching pattern or instance of master behind a pin, breadth first
proc trace_back {iterm pattern master depth} {
  set front [list [$iterm getNet]]
  set seen {}
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {$pattern ne "" && [regexp $pattern [$bterm getName] -> bit]} {
          return $bit
        }
      }
      foreach driver [$net getITerms] {
        if {$master ne "" && [$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $master} {
          return [$driver getInst]
        }
      }
      lappend next {*}[fan_in $net]
    }
    set front $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Macros and their lanes
# ----------------------------------------------------------------------------
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_cell} {
    set bit [trace_back [$inst findITerm {smp_x[0]}] {^adc_data\[(\d+)\]$} "" 8]
    if {$bit eq ""} {
      utl::error FLW 930 "no sample bit reaches [$inst getName]/smp_x\[0\]"
    }
    set lane [expr {$bit / 12}]
    if {[dict exists $tiles $lane]} {
      utl::error FLW 931 "two tiles on lane $lane"
    }
    dict set tiles $lane $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  # Some bits of the word are written as constants, so the first bit that
  # a tile drives names the lane.
  set tile ""
  for {set bit 0} {$bit < 64 && $tile eq ""} {incr bit} {
    set tile [trace_back [$inst findITerm "wd_in\[$bit\]"] "" $tile_cell 4]
  }
  if {$tile eq ""} {
    utl::error FLW 932 "no tile writes [$inst getName]"
  }
  dict for {lane owner} $tiles {
    if {$owner eq $tile} {
      dict set srams $lane $inst
    }
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  utl::error FLW 933 "found [dict size $tiles] tiles and [dict size $srams] SRAMs on their lanes, not 8 and 8"
}

# ----------------------------------------------------------------------------
# Feeder gap from the tile's snapshot pins
# ----------------------------------------------------------------------------
set tile_master [[dict get $tiles 0] getMaster]
set low 1e9
set high -1e9
foreach mterm [$tile_master getMTerms] {
  if {![string match snap_* [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    }
  }
}
if {$low > $high} {
  utl::error FLW 934 "$tile_cell has no snapshot pins"
}
set snapshot_middle [expr {($low + $high) / 2}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set site [expr {[microns [[[lindex [$block getRows] 0] getSite] getWidth]]}]
set row [expr {[microns [[[lindex [$block getRows] 0] getSite] getHeight]]}]
set core [$block getCoreArea]
set core_east [microns [$core xMax]]
set halo $::env(TOP_MACRO_HALO)
set gap $::env(TOP_FEEDER_GAP)
lassign $::env(TOP_SPINE_Y) spine_low spine_high

set sram_master [[dict get $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# The SRAM pins are M4 stubs on the macro's edge, which the router reaches
# only if each lies on an M4 track. The height is therefore a whole number
# of rows from the core's edge that also puts the first pin on a track.
set m4 [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4 getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[$sram_master findMTerm {wd_in[0]}] getMPins] 0] getGeometry] 0]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set row_step [expr {round($row * [$block getDefUnits])}]
set core_y [[$block getCoreArea] yMin]
set period [expr {$row_step * $track_step / [gcd $row_step $track_step]}]
set first ""
for {set y $core_y} {$y < $core_y + $period} {incr y $row_step} {
  if {($y + $pin_y - $track_origin) % $track_step == 0} {
    set first $y
    break
  }
}
if {$first eq ""} {
  utl::error FLW 936 "no row puts the pins of $sram_cell on M4 tracks"
}
set centred [expr {($spine_low + $spine_high - $sram_height) / 2 * [$block getDefUnits]}]
set sram_y [microns [expr {$first + round(($centred - $first) / double($period)) * $period}]]

foreach column {0 1 2 3} {
  set x [lindex $::env(TOP_COLUMNS_X) $column]
  set south [dict get $tiles [expr {2 * $column}]]
  set north [dict get $tiles [expr {2 * $column + 1}]]
  place_macro -macro_name [$south getName] -location [list $x $::env(TOP_SOUTH_ROW_Y)] \
    -orientation R0 -exact
  place_macro -macro_name [$north getName] -location [list $x $::env(TOP_NORTH_ROW_Y)] \
    -orientation MX -exact

  # The pair stays inside the core with its halo
  set west_x [expr {$x + $snapshot_middle - $gap / 2 - $sram_width}]
  set east_limit [expr {$core_east - $halo - $sram_width}]
  set east_x [expr {min($x + $snapshot_middle + $gap / 2, $east_limit)}]
  set west_x [expr {min($west_x, $east_x - $gap - $sram_width)}]
  place_macro -macro_name [[dict get $srams [expr {2 * $column}]] getName] \
    -location [list [on_grid $west_x $site] $sram_y] -orientation MY -exact
  place_macro -macro_name [[dict get $srams [expr {2 * $column + 1}]] getName] \
    -location [list [on_grid $east_x $site] $sram_y] -orientation R0 -exact
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Soft blockages keep the logic of the top in the spine and the strips; the
# channels between tiles are left to buffers and repair.
set tile_size $::env(TOP_TILE_SIZE)
foreach row_y [list $::env(TOP_SOUTH_ROW_Y) $::env(TOP_NORTH_ROW_Y)] {
  foreach column {0 1 2} {
    set x1 [expr {[lindex $::env(TOP_COLUMNS_X) $column] + $tile_size}]
    set x2 [lindex $::env(TOP_COLUMNS_X) [expr {$column + 1}]]
    create_blockage -region [list $x1 $row_y $x2 [expr {$row_y + $tile_size}]] -soft
  }
}

utl::info FLW 935 [format "placed 8 tiles and 8 SRAMs by lane, feeder gap centred %.3f um into each column" $snapshot_middle]
