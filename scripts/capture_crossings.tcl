# ============================================================================
# capture_crossings.tcl   Scan capture endpoints across the two clocks
# ============================================================================
# Flat across top and tiles, in mode shift. The endpoints are found by the
# fan-in of each pin alone, so no parasitics are read and the clocks stay
# ideal.

foreach name {CAPTURE_LIBERTY CAPTURE_TOP_NETLIST CAPTURE_BLOCK_NETLIST CAPTURE_SDC CAPTURE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "capture_crossings: $name is not set"
  }
}
foreach file [concat $::env(CAPTURE_LIBERTY) $::env(CAPTURE_TOP_NETLIST) $::env(CAPTURE_BLOCK_NETLIST) \
                $::env(CAPTURE_SDC)] {
  if {![file readable $file]} {
    error "capture_crossings: cannot read $file"
  }
}

set top ical_top
set block ical_tile
set memory fakeram_256x64
set clocks {clk fab_clk}
set paths {-group_path_count 10000000 -endpoint_path_count 1}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach file $::env(CAPTURE_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(CAPTURE_BLOCK_NETLIST)
read_verilog $::env(CAPTURE_TOP_NETLIST)
link_design -hier $top

set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
if {![llength $blocks]} {
  error "capture_crossings: $top holds no instance of $block"
}
read_sdc $::env(CAPTURE_SDC)
foreach clock $clocks {
  if {![llength [get_clocks -quiet $clock]]} {
    error "capture_crossings: the constraints define no clock $clock"
  }
}

set report [open $::env(CAPTURE_REPORT) w]
puts $report "capture_crossings mode shift scan_en 0 test_mode 1"
puts $report "netlist $top $::env(CAPTURE_TOP_NETLIST)"
puts $report "netlist $block $::env(CAPTURE_BLOCK_NETLIST)"
puts $report "blocks $block [llength $blocks]"
foreach clock $clocks {
  puts $report "period $clock [format %.1f [get_property [get_clocks $clock] period]]"
}

# ----------------------------------------------------------------------------
# Registers of each clock
# ----------------------------------------------------------------------------
# Startpoints are the clock pins of the flip-flops, latches and memories of
# a clock, endpoints the D pins of its flip-flops. The timer takes the
# memories for flip-flops, so they are set apart by their cell.
proc unit_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::blocks} {
    return $first
  }
  return top
}

array set starts {}
array set data {}
array set kinds {}
foreach clock $clocks {
  set flops {}
  set memories {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {[get_property $cell ref_name] eq $memory} {
      lappend memories $cell
    } else {
      lappend flops $cell
      set kinds([get_full_name $cell]) flop
    }
  }
  set latches [all_registers -clock $clock -level_sensitive -cells]
  foreach cell $latches {
    set kinds([get_full_name $cell]) latch
  }
  foreach cell $memories {
    set kinds([get_full_name $cell]) memory
  }
  set starts($clock) [all_registers -clock $clock -clock_pins]
  set data($clock) [get_pins -of_objects $flops -filter "lib_pin_name == D"]
  puts $report "registers $clock flops [llength $flops] latches [llength $latches] memories [llength $memories]\
    data [llength $data($clock)]"
}

# ----------------------------------------------------------------------------
# Capture within a clock, as the constraints time it
# ----------------------------------------------------------------------------
# scan_en is left free here, as in the constraints, so these are the checks
# that the timer makes in mode shift.
array set timed {}
foreach clock $clocks {
  foreach side {max min} {
    set timed($clock,$side) {}
    foreach path [find_timing_paths -path_delay $side -from $starts($clock) -to $data($clock) {*}$paths] {
      dict set timed($clock,$side) [get_full_name [get_property $path endpoint]] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Capture, scan_en held at 0
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# D pins that the clock's own registers reach, timed or not, against those
# that mode shift times for setup and hold
foreach clock $clocks {
  set reached {}
  foreach path [find_timing_paths -path_delay max -unconstrained -from $starts($clock) -to $data($clock) {*}$paths] {
    dict set reached [get_full_name [get_property $path endpoint]] 1
  }
  set untimed {}
  set missing {}
  foreach side {max min} label {setup hold} {
    set count 0
    foreach pin [dict keys $reached] {
      if {![dict exists $timed($clock,$side) $pin]} {
        incr count
        lappend missing "$label $pin"
      }
    }
    lappend untimed $label $count
  }
  puts $report "within $clock reached [dict size $reached] untimed [join $untimed { }]"
  foreach line [lsort $missing] {
    puts $report "untimed $clock $line"
  }
}

# D pins of one clock whose fan-in starts at a register of the other. Any
# other pin that the other clock reaches (an SI pin behind a lockup latch)
# is listed by its kind alone, since only the scan path reaches it.
foreach {from to} {fab_clk clk clk fab_clk} {
  set crossings {}
  foreach path [find_timing_paths -path_delay max -unconstrained -from $starts($from) -to $data($to) {*}$paths] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set start [get_property $path startpoint]
    set origin [get_full_name [get_cells -of_objects $start]]
    set kind [expr {[info exists kinds($origin)] ? $kinds($origin) : "other"}]
    dict set crossings $name [list $name [unit_of $name] [get_full_name $start] $kind]
  }

  array unset others
  foreach path [find_timing_paths -path_delay max -unconstrained -from $starts($from) -to [get_clocks $to] \
                  {*}$paths] {
    set name [get_full_name [get_property $path endpoint]]
    if {[dict exists $crossings $name]} {
      continue
    } elseif {[llength [get_ports -quiet $name]]} {
      incr others(port)
    } else {
      incr others([get_property [get_property $path endpoint] lib_pin_name])
    }
  }
  set count 0
  foreach kind [array names others] {
    incr count $others($kind)
  }

  puts $report "ends $from $to data [dict size $crossings] other $count"
  foreach kind [lsort [array names others]] {
    puts $report "other $from $to $kind $others($kind)"
  }
  foreach name [lsort [dict keys $crossings]] {
    puts $report "crossing $from $to [join [dict get $crossings $name] { }]"
  }
}
puts $report end
close $report
