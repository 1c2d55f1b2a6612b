# ============================================================================
# scan_swap.tcl   Replace every flip-flop by its scan twin
# ============================================================================
# Sourced after the floorplan. SCAN_FLOP_MAP pairs each plain flip-flop with
# its scan twin by name stem (DFFHQNx1:SDFHx1); the threshold suffix is kept.
# The twin takes the flop's name, place and nets, its SE pin goes to the
# scan enable port and SI stays open until the chains are stitched.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 900 "scan enable port $::env(SCAN_ENABLE_PORT) has no net"
}

set twins [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {![regexp {^([^_]+)(_.*)$} $master_name -> stem suffix]} {
    continue
  }
  if {![dict exists $twins $stem]} {
    if {[string match SDF* $stem] || [string match ICG* $stem]} {
      continue
    }
    incr plain_left
    utl::warn FLW 901 "[$inst getName] ($master_name) has no scan twin"
    continue
  }
  set twin [$db findMaster "[dict get $twins $stem]$suffix"]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan twin of $master_name is not in the libraries"
  }

  # Record and rebuild
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

if {$plain_left > 0} {
  utl::error FLW 903 "$plain_left flip-flops have no scan twin"
}
utl::info FLW 904 "scan swap: $swapped flip-flops replaced by their scan twins"
