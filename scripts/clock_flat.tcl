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
set arrivals {}
set owners {}
dict for {name pin} $sinks {
  set cell [get_cells -of_objects $pin]
  set first [lindex [split $name /] 0]
  if {$first in $blocks} {
    set unit $first
  } elseif {[get_property $cell ref_name] eq $memory} {
    set unit memories
  } else {
    set unit top
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e20} {
    set latency [expr {($early + $late) / 2}]
    lappend latencies($unit) $latency
    dict set arrivals $pin [list $latency [expr {$unit eq "memories"}]]
    dict set owners $cell $pin
  } else {
    incr unclocked
  }
}

# ----------------------------------------------------------------------------
# Skew of related registers
# ----------------------------------------------------------------------------
# A pair joins a sink's clock pin to each sink clock pin in the fanin of its
# data pins. Its skew is the difference of their latencies above, so no
# derate, uncertainty or pessimism removal enters it. Clock gates are no
# sinks: their clock pins sit ahead of their own branch, and the timer's skew
# commands pair them with the registers that drive their enables. Pairs with
# a memory are reported apart, as sign-off counts registers alone. Setup
# takes a launch later than its capture, hold the reverse.
set captures {}
foreach pin [all_registers -data_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $owners $cell]} {
    dict lappend captures $cell $pin
  }
}
array set worst {}
array set pairs {registers 0 memories 0}
dict for {cell pins} $captures {
  set capture [dict get $owners $cell]
  lassign [dict get $arrivals $capture] capture_latency capture_memory
  foreach launch [get_fanin -to $pins -startpoints_only] {
    if {![dict exists $arrivals $launch]} {
      continue
    }
    lassign [dict get $arrivals $launch] launch_latency launch_memory
    set kind [expr {$launch_memory || $capture_memory ? "memories" : "registers"}]
    incr pairs($kind)
    foreach check {setup hold} skew [list [expr {$launch_latency - $capture_latency}] \
                                          [expr {$capture_latency - $launch_latency}]] {
      if {![info exists worst($kind,$check)] || $skew > [lindex $worst($kind,$check) 0]} {
        set worst($kind,$check) [list $skew $launch $launch_latency $capture $capture_latency]
      }
    }
  }
}
foreach kind {registers memories} {
  if {!$pairs($kind)} {
    error "clock_flat: no related pair of $kind on $clock"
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

puts $report "pairs registers $pairs(registers) memories $pairs(memories)"
puts $report [format "skew setup %.1f hold %.1f" [lindex $worst(registers,setup) 0] \
  [lindex $worst(registers,hold) 0]]
puts $report [format "skew memories setup %.1f hold %.1f" [lindex $worst(memories,setup) 0] \
  [lindex $worst(memories,hold) 0]]
foreach kind {registers memories} {
  foreach check {setup hold} {
    lassign $worst($kind,$check) skew launch launch_latency capture capture_latency
    puts $report [format "pair %s %s %s %.1f %s %.1f" $kind $check [get_full_name $launch] $launch_latency \
      [get_full_name $capture] $capture_latency]
  }
}
puts $report end
close $report
