# ============================================================================
# view_check.tcl   Port slacks of a routed level or its model
# ============================================================================
# One corner a session, with the inputs from the environment. VIEW_SESSION
# measure reads the level's own constraints on the routed netlist and its
# parasitics, and writes each clock's reference register with its arrivals,
# and the constraints as read. layout and model time the routed level, or a
# wrapper around its Liberty view, with the numeric constraints that
# view_check.py derives from those. The script keeps to OpenSTA's commands:
# the flow's margin sessions run it in the layout tool, the hand-off check
# in OpenSTA.

foreach name {VIEW_SESSION VIEW_CORNER VIEW_LIBERTY VIEW_NETLIST VIEW_DESIGN VIEW_SDC VIEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_check: $name is not set"
  }
}
set session $::env(VIEW_SESSION)
if {$session ni {measure layout model}} {
  error "view_check: VIEW_SESSION is $session, not measure, layout or model"
}
foreach name [dict get {measure {VIEW_SPEF VIEW_SDC_OUT} layout VIEW_SPEF model VIEW_MODEL} $session] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_check: $name is not set"
  }
}
set inputs [concat $::env(VIEW_LIBERTY) $::env(VIEW_NETLIST) $::env(VIEW_SDC)]
if {$session ne "model"} {
  lappend inputs $::env(VIEW_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "view_check: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
if {$session ne "model"} {
  read_spef $::env(VIEW_SPEF)
} elseif {![llength [get_lib_cells -quiet */$::env(VIEW_MODEL)]]} {
  error "view_check: no Liberty cell $::env(VIEW_MODEL)"
}

# The model's delay arcs are written without derates and its checks with
# them, so the constraints' cell derates apply to the model once, as to the
# netlist. The numeric constraints set propagated clocks themselves.
if {$session eq "measure"} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
if {$session eq "measure"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(VIEW_REPORT) w]
puts $report "view_check session $session corner $::env(VIEW_CORNER) design $::env(VIEW_DESIGN)"

# Worst setup or hold slack of the paths from an input or to an output
proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.2f $worst]
}

if {$session eq "measure"} {
  # A timing search first: OpenSTA answers a pin's arrival only after one
  find_timing_paths -path_delay min_max -group_path_count 1
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      puts $report "clock $name none"
      continue
    }
    set pin [lindex $words [expr {$index + 1}]]
    puts $report [format "clock %s reference %s early %.3f late %.3f mean %.3f" $name [get_full_name $pin] \
                    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                    [mean_clock_arrival $name]]
  }
  write_sdc $::env(VIEW_SDC_OUT)
} else {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
  foreach name $ports {
    if {$name in $clock_ports} {
      puts $report "port $name clock none none"
      continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $report "port $name $direction [worst max $where $port] [worst min $where $port]"
  }
  puts $report "ports [llength $ports]"
}
puts $report end
close $report
