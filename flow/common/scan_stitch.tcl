# ============================================================================
# scan_stitch.tcl   Stitch the scan chains by placement
# ============================================================================
# Sourced after the first global placement. The scan flops are cut into
# SCAN_CHAINS stripes of equal count from west to east. Each chain runs down
# the west half of its stripe and back up the east half, so that it starts
# and ends near the pin edge, and within a half it snakes across bands of
# SCAN_BAND_ROWS rows. ASAP7 scan flops have only QN, so each link inverts.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]

set scan_stems {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_stems [lindex [split $pair :] 1]
}

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  set stem [lindex [split [[$inst getMaster] getName] _] 0]
  if {$stem ni $scan_stems} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
  utl::error FLW 910 "only $count scan flops for $chains chains"
}

proc snake {flops band descending} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$descending} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach row $order {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    lappend path {*}$cells
    set eastward [expr {!$eastward}]
  }
  return $path
}

proc net_of_output {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stripes and chains
set by_x [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set path [concat \
    [snake [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $stripe $half end] $band 0]]

  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 911 "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    $scan_in connect $net
  }

  set length 0
  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [net_of_output $block $inst QN]
    incr length
  }

  # The scan output leaves its tie cell for the last flop
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  utl::info FLW 912 "scan chain $chain: $length flops"
}
