# ============================================================================
# clock_flat.tcl   Clock insertion delay and skew across top and tiles
# ============================================================================
# One corner a session, on the design as flat_timing.tcl reads it, with the
# tree propagated and the inputs from the environment.

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF
              FLAT_BLOCK_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_flat: $name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file]} {
    error "clock_flat: cannot read $file"
  }
}

set top ical_top
set block ical_tile
set memory fakeram_256x64
set clock clk

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $top

set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
if {![llength $blocks]} {
  error "clock_flat: $top holds no instance of $block"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $blocks {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Latency of every register and memory clock pin
# ----------------------------------------------------------------------------
# A pin's latency is the middle of its early and late arrival of the rising
# edge, so that the derates widen no figure. A register that no clock
# reaches is counted; those of other clocks are left out.
set sinks {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap one [get_property $pin clocks] {get_full_name $one}]
  if {![llength $clocks]} {
    incr unclocked
  } elseif {$clock in $clocks} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach cell [get_cells -filter "ref_name == $memory" *] {
  dict set sinks [get_full_name $cell]/clk [get_pins [get_full_name $cell]/clk]
}
array set latencies {}
dict for {name pin} $sinks {
  set first [lindex [split $name /] 0]
  if {$first in $blocks} {
    set unit $first
  } elseif {[get_property [get_cells -of_objects $pin] ref_name] eq $memory} {
    set unit memories
  } else {
    set unit top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20} {
    lappend latencies($unit) [expr {($early + $late) / 2}]
  } else {
    incr unclocked
  }
}

set report [open $::env(FLAT_REPORT) w]
puts $report "clock_flat corner $::env(FLAT_CORNER) clock $clock period [format %.1f [get_property [get_clocks $clock] period]]"
puts $report "parasitics $top $::env(FLAT_TOP_SPEF)"
puts $report "blocks $block [llength $blocks]"
puts $report "unclocked sinks $unclocked"
foreach unit [lsort [array names latencies]] {
  set values $latencies($unit)
  puts $report [format "latency %s sinks %d min %.1f mean %.1f max %.1f" $unit [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Skew of registers joined by a path, uncertainty and pessimism removal in
# it, for setup and hold
puts $report [format "skew setup %.1f hold %.1f" [worst_clock_skew -setup] [worst_clock_skew -hold]]
puts $report end
close $report
