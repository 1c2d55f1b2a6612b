# ============================================================================
# flat_margin.tcl   Tile register slacks, alone or timed flat
# ============================================================================
# One corner a session. MARGIN_VIEW block times the tile alone with its own
# constraints; flat times the top with every tile copy and its parasitics.
# Only register-to-register paths inside one tile are written, since port
# paths follow the budgets alone in the tile's own session.

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF
              FLAT_BLOCK_SPEF FLAT_SDC MARGIN_VIEW MARGIN_BLOCK_SDC MARGIN_WINDOW FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_margin: $name is not set"
  }
}
if {$::env(MARGIN_VIEW) ni {flat block}} {
  error "flat_margin: MARGIN_VIEW is $::env(MARGIN_VIEW), not flat or block"
}

set top ical_top
set block ical_tile

foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(FLAT_BLOCK_NETLIST)

# Design and parasitics
if {$::env(MARGIN_VIEW) eq "flat"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -hier $top
  set instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
  set sdc $::env(FLAT_SDC)
} else {
  link_design $block
  set instances {{}}
  read_spef $::env(FLAT_BLOCK_SPEF)
  set sdc $::env(MARGIN_BLOCK_SDC)
}
if {![llength $instances]} {
  error "flat_margin: $top holds no instance of $block"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Endpoints within the window of slack, worst path each
set report [open $::env(FLAT_REPORT) w]
puts $report "flat_margin corner $::env(FLAT_CORNER) view $::env(MARGIN_VIEW) window $::env(MARGIN_WINDOW)"
foreach side {max min} label {setup hold} {
  set count 0
  set paths [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
               -slack_max $::env(MARGIN_WINDOW)]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    foreach instance $instances {
      set prefix [expr {$instance eq "" ? "" : "$instance/"}]
      if {$prefix ne "" && ![string match $prefix* $end]} {
        continue
      }
      set inner_start [string range $start [string length $prefix] end]
      set inner_end [string range $end [string length $prefix] end]
      if {$prefix ne "" && ![string match $prefix* $start]} {
        break
      }
      if {[llength [get_ports -quiet $start]] || [string first / $inner_start] < 0 || [string first / $inner_end] < 0} {
        break
      }
      puts $report [format "path %s %s %s %s %.2f" $label [expr {$instance eq "" ? "alone" : $instance}] \
                      $inner_start $inner_end [get_property $path slack]]
      incr count
      break
    }
  }
  puts $report "paths $label $count"
}
puts $report end
close $report
