# ============================================================================
# pins.tcl   Top pins by edge, lanes above and below their columns
# ============================================================================
# Lanes 2c and 2c+1 of the sample, trim and corrected buses lie over the
# middle of column c, so that lane data runs straight north through the
# tiles. The clock, the reset and the shared valid and strobe sit at the
# middle of the south edge, the configuration and test ports on the west
# edge beside the spine.

# A level that keeps another layout's pins places each pin as that one had
# it, fixed, and sets no constraints.
if {$::env(TOP_PIN_PLACEMENT) ne ""} {
  source $::env(TOP_PIN_PLACEMENT)
  utl::info FLW 962 "pins placed as in $::env(TOP_PIN_PLACEMENT)"
  return
}

set block [ord::get_db_block]
set units [$block getDefUnits]
set tile $::env(TOP_TILE_SIZE)
set columns $::env(TOP_COLUMNS_X)
lassign $::env(TOP_SPINE_Y) spine_low spine_high
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $units}]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set placed {}

# Ports of a bus from bit first to bit last, or one port
proc bits {ports name {first -1} {last -1}} {
  set found {}
  foreach port $ports {
    if {$first < 0 && $port eq $name} {
      lappend found [list 0 $port]
    } elseif {[regexp "^$name\\\[(\\d+)\\\]\$" $port -> index]
              && ($first < 0 || ($index >= $first && $index <= $last))} {
      lappend found [list $index $port]
    }
  }
  if {![llength $found]} {
    utl::error FLW 950 "pin group names $name, which is no port"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc constrain {names region} {
  upvar placed placed
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
  lappend placed {*}$names
}

proc span {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ----------------------------------------------------------------------------
# North and south edges, by column
# ----------------------------------------------------------------------------
foreach column {0 1 2 3} {
  set x [lindex $columns $column]
  constrain [bits $ports cor_data [expr {32 * $column}] [expr {32 * $column + 31}]] \
    [span top [expr {$x + 0.25 * $tile}] [expr {$x + 0.75 * $tile}]]
  constrain [bits $ports adc_data [expr {24 * $column}] [expr {24 * $column + 23}]] \
    [span bottom [expr {$x + 0.25 * $tile}] [expr {$x + 0.55 * $tile}]]
  constrain [bits $ports trim_code [expr {12 * $column}] [expr {12 * $column + 11}]] \
    [span bottom [expr {$x + 0.60 * $tile}] [expr {$x + 0.85 * $tile}]]
}

# Shared controls at the middle, in the channel between columns 1 and 2
set channel_west [expr {[lindex $columns 1] + $tile}]
set channel_east [lindex $columns 2]
constrain [bits $ports cor_valid] [span top $channel_west $channel_east]
constrain [concat [bits $ports adc_valid] [bits $ports clk] [bits $ports rst_n] [bits $ports trim_stb]] \
  [span bottom $channel_west $channel_east]

# ----------------------------------------------------------------------------
# West edge, beside the spine
# ----------------------------------------------------------------------------
set west {}
foreach name {fab_clk fab_rst_n s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tready
              m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tready
              scan_en test_mode scan_in scan_out} {
  lappend west {*}[bits $ports $name]
}
constrain $west [span left $spine_low $spine_high]

if {[llength $placed] != [llength $ports]} {
  set left [lmap port $ports {expr {$port in $placed ? [continue] : $port}}]
  utl::error FLW 951 "pin groups hold [llength $placed] of [llength $ports] ports; left out: [lrange $left 0 4]"
}
