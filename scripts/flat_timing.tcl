# ============================================================================
# flat_timing.tcl   Broadcast paths timed flat across top and tiles
# ============================================================================
# One corner a session, with the inputs from the environment. On a placed
# top, FLAT_TOP_SPEF is none and FLAT_CLOCKS ideal, since the top has
# neither wires nor a tree yet.

foreach name {FLAT_CORNER FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST FLAT_TOP_SPEF
              FLAT_BLOCK_SPEF FLAT_SDC FLAT_CLOCKS FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) \
              $::env(FLAT_BLOCK_SPEF) $::env(FLAT_SDC)]
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  lappend inputs $::env(FLAT_TOP_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}
if {$::env(FLAT_CLOCKS) ni {propagated ideal}} {
  error "flat_timing: FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}

set top ical_top
set block ical_tile
set memory fakeram_256x64
set memory_enable ce_in
set clock_gates ICG*

# Groups: the tile ports that carry them, and the cells of every tile that
# each must reach (name patterns inside the tile, and which cells count).
# The engines' queue gates open on correlation results, not on steps, so
# the step enable is held to the pipeline and state gates alone.
set groups {
  step_enable   {seq_step_en}                    {{g_engine*.u_pipe_gate.* g_engine*.u_states_gate.*} clock_gates}
  bin_broadcast {bin_we bin_addr[*] bin_data[*]} {u_bins.* all}
  commit        {cmt_stb cmt_host}               {}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# The layout tool keeps the tiles' hierarchy for their parasitics only when
# asked; OpenSTA always keeps it and takes no such option (FLAT_LINK empty)
link_design {*}[expr {[info exists ::env(FLAT_LINK)] ? $::env(FLAT_LINK) : "-hier"}] $top

set blocks [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
set memories [lsort [lmap cell [get_cells -filter "ref_name == $memory" *] {get_full_name $cell}]]
if {![llength $blocks]} {
  error "flat_timing: $top holds no instance of $block"
}

# Parasitics: the top's own nets, then each tile's copy
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach instance $blocks {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# Constraints. Behind a tree the port budgets take their reference register
# from the tree, as in the sign-off run of the top.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(FLAT_REPORT) w]
puts $report "flat_timing corner $::env(FLAT_CORNER) mode func clocks $::env(FLAT_CLOCKS)"
foreach clock [all_clocks] {
  puts $report "period [get_full_name $clock] [format %.1f [get_property $clock period]]"
}
puts $report "netlist $top $::env(FLAT_TOP_NETLIST)"
puts $report "netlist $block $::env(FLAT_BLOCK_NETLIST)"
puts $report "parasitics $top $::env(FLAT_TOP_SPEF)"
foreach instance $blocks {
  puts $report "parasitics $instance $::env(FLAT_BLOCK_SPEF)"
}
puts $report "blocks $block [llength $blocks]"
puts $report "memories $memory [llength $memories]"

proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

# The tile that holds a pin, or top
proc unit_of {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::blocks} {
    return $first
  }
  return top
}

# Worst slack and count of endpoints of each unit, and the worst overall
proc slacks {group side paths} {
  array set worst {}
  array set count {}
  set reached {}
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set unit [unit_of $pin]
    incr count($unit)
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
      set worst($unit) $slack
    }
    dict set reached $pin $slack
  }
  foreach unit [lsort [array names worst]] {
    puts $::report [format "slack %s %s %s endpoints %d worst %.1f" $group $side $unit $count($unit) $worst($unit)]
  }
  if {[array size worst]} {
    puts $::report [format "worst %s %s %.1f" $group $side [tcl::mathfunc::min {*}[lmap {unit value} [array get worst] {set value}]]]
  }
  return $reached
}

# Clock gates and registers of the tiles, by tile
set gates {}
set registers {}
foreach instance $blocks {
  foreach cell [get_cells -filter "ref_name =~ $clock_gates" $instance/*] {
    dict set gates $instance [get_full_name $cell] $cell
  }
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set unit [unit_of $name]
  if {$unit ne "top"} {
    dict set registers $unit $name $cell
  }
}

# The clock gates, or the clock gates and registers, of a tile whose names
# inside it match one of the patterns
proc targets {instance patterns kind} {
  set cells {}
  if {[dict exists $::gates $instance]} {
    set cells [dict get $::gates $instance]
  }
  if {$kind eq "all" && [dict exists $::registers $instance]} {
    set cells [dict merge $cells [dict get $::registers $instance]]
  }
  set found {}
  dict for {name cell} $cells {
    set inner [string range $name [string length $instance/] end]
    foreach one $patterns {
      if {[string match $one $inner]} {
        dict set found $name $cell
      }
    }
  }
  return [dict values $found]
}

foreach {group ports target} $groups {
  set pins {}
  foreach instance $blocks {
    foreach port $ports {
      set pins [concat $pins [get_pins $instance/$port]]
    }
  }

  # Startpoints: every path through a port bit of the tiles starts at a
  # register of the top. The step enable then counts from its register to
  # all that it reaches, the memory enables included.
  set starts {}
  set first [lindex $blocks 0]
  set bits {}
  foreach port $ports {
    foreach pin [get_pins $first/$port] {
      lappend bits [string range [get_full_name $pin] [string length $first/] end]
    }
  }
  foreach bit $bits {
    set found {}
    foreach path [ends max -through [lmap instance $blocks {get_pins $instance/$bit}]] {
      dict set found [get_full_name [get_property $path startpoint]] 1
    }
    foreach start [lsort [dict keys $found]] {
      if {[llength [get_ports -quiet $start]]} {
        set kind port
      } elseif {[unit_of $start] eq "top"} {
        set kind register
      } else {
        set kind block
      }
      puts $report "start $group $bit $start $kind"
      dict set starts $start 1
    }
  }
  if {$group eq "step_enable"} {
    set through [list -from [dict keys $starts]]
  } else {
    set through [list -through $pins]
  }

  foreach side {max min} label {setup hold} {
    set reached [slacks $group $label [ends $side {*}$through]]

    # Every target of every tile
    if {[llength $target]} {
      lassign $target patterns kind
      foreach instance $blocks {
        set wanted [targets $instance $patterns $kind]
        set hit 0
        foreach cell $wanted {
          foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[dict exists $reached [get_full_name $pin]]} {
              incr hit
              break
            }
          }
        }
        puts $report "targets $group $label $instance cells [llength $wanted] reached $hit"
      }
    }

    # The memory enables, from the step enable only
    if {$group eq "step_enable"} {
      foreach instance $memories {
        set pin $instance/$memory_enable
        if {[dict exists $reached $pin]} {
          puts $report [format "memory %s %s %s slack %.1f" $group $label $pin [dict get $reached $pin]]
        } else {
          puts $report "memory $group $label $pin unreached"
        }
      }
    }
  }
}

# The whole flat design. A register that no clock reaches would drop out of
# every figure above, so it is counted.
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts $report "unclocked design $unclocked"
foreach side {max min} label {setup hold} {
  puts $report [format "worst design %s %.1f tns %.1f" $label [worst_slack -$side] [total_negative_slack -$side]]
}
puts $report end
close $report
