# ============================================================================
# m7_reserve.tcl   Every third M7 track left to the neighbouring channel
# ============================================================================
# The chip routes the sample bus of the neighbouring channel over this block
# on M7 tracks 0, 3, 6 and so on, counted from the first track of the die.
# Those tracks are taken out of the track grid, so that the router, which
# routes M7 on its tracks only, and the grid's via landings, which are put
# on tracks, stay off them.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
set grid [$block findTrackGrid $layer]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
  utl::error FLW 940 "$::env(RESERVED_LAYER) needs one pattern of vertical tracks to reserve from"
}
lassign [$grid getGridPatternX 0] origin count step
set y_patterns {}
for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
  lappend y_patterns [$grid getGridPatternY $i]
}
set share $::env(RESERVED_EVERY)

# The tracks kept: offsets 1 to share - 1 within each group of share tracks
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $layer]
for {set offset 1} {$offset < $share} {incr offset} {
  set kept [expr {($count - $offset + $share - 1) / $share}]
  $grid addGridPatternX [expr {$origin + $offset * $step}] $kept [expr {$share * $step}]
}
foreach pattern $y_patterns {
  $grid addGridPatternY {*}$pattern
}

set reserved [expr {($count + $share - 1) / $share}]
utl::info FLW 941 "$::env(RESERVED_LAYER): $reserved of $count tracks reserved, from x = [expr {double($origin) / [$block getDefUnits]}] um at [expr {double($share * $step) / [$block getDefUnits]}] um"
