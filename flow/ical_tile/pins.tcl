# ============================================================================
# pins.tcl   Tile pins on the north edge, ordered by data flow
# ============================================================================
# Every pin lies on the north edge, which faces the spine. The groups run
# west to east as listed, each in a stretch of the edge in proportion to its
# pin count, with bus bits in ascending order. The sample input, the clock
# and the corrected output sit at the middle.

set groups {
  configuration {cfg_we cfg_addr cfg_wdata cfg_rdata}
  errors        {err_we err_addr err_data}
  results       {res_idx res_valid res_data}
  sample        {smp_valid smp_x}
  clock         {clk}
  corrected     {cor_valid cor_y}
  snapshot_out  {snap_wdata}
  snapshot_in   {snap_rdata}
  bins          {bin_we bin_addr bin_data}
  sequencer     {rst_n seq_clear seq_step_en seq_finish seq_corr cmt_stb cmt_host}
  test          {test_mode scan_en scan_in scan_out}
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set west [expr {double([$die xMin]) / $units + $::env(PIN_CORNER_KEEPOUT)}]
set east [expr {double([$die xMax]) / $units - $::env(PIN_CORNER_KEEPOUT)}]

# Signal ports, then the bits of each group in order
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}

proc bits_of {ports names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach port $ports {
      if {$port eq $name} {
        lappend found [list -1 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
        lappend found [list $index $port]
      }
    }
    if {![llength $found]} {
      utl::error FLW 920 "pin group names $name, which is no port"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

set total 0
set members {}
foreach {group names} $groups {
  set bits [bits_of $signal_ports $names]
  dict set members $group $bits
  incr total [llength $bits]
}
if {$total != [llength $signal_ports]} {
  utl::error FLW 921 "pin groups hold $total of [llength $signal_ports] ports"
}

set start $west
foreach {group names} $groups {
  set bits [dict get $members $group]
  set end [expr {$start + ($east - $west) * [llength $bits] / $total}]
  set_io_pin_constraint -pin_names $bits -region [format "top:%.3f-%.3f" $start $end]
  set_io_pin_constraint -pin_names $bits -group -order
  set start $end
}
