# ============================================================================
# scan_stitch.tcl   Top scan segments, lockup latches and tile chains
# ============================================================================
# Sourced after the first global placement. Chain i runs from scan_in[i]
# through a segment of the top's own flops into chain i mod 4 of the tile
# of lane i / 4, whose output is scan_out[i]. The fabric flops head the
# chains of column 0, nearest to their west corner. A lockup latch, open
# while its clock is low, ends every segment, so that the next flop, on
# another clock or behind another tree, takes the bit half a cycle late.
# The flops of each column's chains are those nearest to it, by x, split
# by y between its two tiles and snaked in bands of rows. ASAP7 scan flops
# have only QN, so each link inverts.

set block [ord::get_db_block]
set tile_cell $::env(TILE_MACRO)
set tile_chains $::env(TILE_SCAN_CHAINS)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {$::env(SCAN_BAND_ROWS) * $row_height}]
set lockup [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup eq "NULL"} {
  utl::error FLW 960 "lockup latch $::env(SCAN_LOCKUP_CELL) is not in the libraries"
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        set name [[$input getMTerm] getName]
        if {[$input isInputSignal] && $name in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops band} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set path {}
  set eastward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set cells [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set cells [lreverse $cells]
    }
    lappend path {*}$cells
    set eastward [expr {!$eastward}]
  }
  return $path
}

# A lockup latch behind a synchronizer's first stage would be a second load
# on that stage, which the crossing check refuses, so such flops move ahead
# of the segment's last flop.
proc end_off_sync {flops} {
  if {![llength $flops]} {
    return $flops
  }
  set moved {}
  while {[llength $flops] > 1 && [string match *sync.meta* [[lindex $flops end 0] getName]]} {
    set moved [linsert $moved 0 [lindex $flops end]]
    set flops [lrange $flops 0 end-1]
  }
  return [concat [lrange $flops 0 end-1] $moved [list [lindex $flops end]]]
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock, and the tiles by lane
# ----------------------------------------------------------------------------
set scan_stems {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_stems [lindex [split $pair :] 1]
}

set flops [dict create clk {} fab_clk {}]
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_cell} {
    lappend tiles $inst
    continue
  }
  if {[lindex [split $master _] 0] ni $scan_stems} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 961 "[$inst getName] is clocked from '$port', neither clk nor fab_clk"
  }
  dict lappend flops $port [list $inst {*}[centre $inst]]
}

# Port behind a net, through the buffer that every input port has
proc port_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set next [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Lane of each tile from the scan input port that the netlist ties to it
set tile_of_lane [dict create]
foreach tile $tiles {
  set port [port_behind [[$tile findITerm {scan_in[0]}] getNet]]
  if {![regexp {^scan_in\[(\d+)\]$} $port -> bit]} {
    utl::error FLW 962 "[$tile getName]/scan_in\[0\] is not on a scan input port"
  }
  dict set tile_of_lane [expr {$bit / $tile_chains}] $tile
}
set chains [expr {[dict size $tile_of_lane] * $tile_chains}]
set per_column [expr {2 * $tile_chains}]

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
# Column stripes by x take equal shares of all top flops, column 0 taking
# the fabric flops first.
set fabric [dict get $flops fab_clk]
set compute [lsort -integer -index 1 [dict get $flops clk]]
set total [expr {[llength $fabric] + [llength $compute]}]
set start 0
set stripes {}
for {set column 0} {$column < 4} {incr column} {
  set share [expr {($column + 1) * $total / 4 - $column * $total / 4}]
  if {$column == 0} {
    set share [expr {$share - [llength $fabric]}]
  }
  lappend stripes [lrange $compute $start [expr {$start + $share - 1}]]
  incr start $share
}

set segments [dict create]
for {set column 0} {$column < 4} {incr column} {
  set by_y [lsort -integer -index 2 [lindex $stripes $column]]
  set rows [split_even $by_y 2]
  set fabric_parts [split_even [lsort -integer -index 2 $fabric] $per_column]
  for {set row 0} {$row < 2} {incr row} {
    set quarters [split_even [lsort -integer -index 1 [lindex $rows $row]] $tile_chains]
    for {set part 0} {$part < $tile_chains} {incr part} {
      set chain [expr {$column * $per_column + $row * $tile_chains + $part}]
      set head {}
      if {$column == 0} {
        set head [snake [lindex $fabric_parts [expr {$row * $tile_chains + $part}]] $band]
      }
      dict set segments $chain [list $head [snake [lindex $quarters $part] $band]]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc add_lockup {block master clock_port after name} {
  set latch [odb::dbInst_create $block $master $name]
  set box [$after getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  [$latch findITerm D] connect [output_net $block $after QN]
  return $latch
}

set lockups 0
dict for {chain parts} $segments {
  lassign $parts head body
  set head [end_off_sync $head]
  set body [end_off_sync $body]
  set lane [expr {$chain / $tile_chains}]
  set tile [dict get $tile_of_lane $lane]
  set tile_in [$tile findITerm "scan_in\[[expr {$chain % $tile_chains}]\]"]
  set net [$tile_in getNet]
  if {$net eq "NULL" || [port_behind $net] ne "$::env(SCAN_IN_PORT)\[$chain\]" || [llength $body] == 0} {
    utl::error FLW 963 "chain $chain has no input net from its port or no compute flops"
  }
  $tile_in disconnect

  set last ""
  foreach flop $head {
    [[lindex $flop 0] findITerm SI] connect $net
    set last [lindex $flop 0]
    set net [output_net $block $last QN]
  }
  if {$last ne ""} {
    set latch [add_lockup $block $lockup fab_clk $last "scan_lockup_fabric_$chain"]
    set net [odb::dbNet_create $block "scan_lockup_fabric_${chain}_q"]
    [$latch findITerm Q] connect $net
    incr lockups
  }
  foreach flop $body {
    [[lindex $flop 0] findITerm SI] connect $net
    set last [lindex $flop 0]
    set net [output_net $block $last QN]
  }
  set latch [add_lockup $block $lockup clk $last "scan_lockup_tile_$chain"]
  set net [odb::dbNet_create $block "scan_lockup_tile_${chain}_q"]
  [$latch findITerm Q] connect $net
  $tile_in connect $net
  incr lockups
  utl::info FLW 964 "scan chain $chain: [llength $head] fabric and [llength $body] compute flops, then [$tile getName]/[[$tile_in getMTerm] getName]"
}

global_connect
utl::info FLW 965 "$chains chains, [llength $fabric] fabric and [llength $compute] compute flops, $lockups lockup latches"
