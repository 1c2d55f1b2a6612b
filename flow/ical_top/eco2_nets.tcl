# ============================================================================
# eco2_nets.tcl   Registers, nets and spares of ECO 2 by query
# ============================================================================
# Sourced by the base top's global route, which keeps the nets that ECO 2
# will touch in the lower metals, and by the ECO stage itself, so that both
# find the same nets.

# The one register whose name is the RTL's, with the suffix that synthesis
# gives a flop
proc register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {([string equal $inst_name $name] || [string match "${name}\$*" $inst_name])
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 990 "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 991 "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 992 "[$inst getName]/$name is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc midpoint {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]]
}

# Nets of a driver's buffer tree, with the driver's polarity
proc buffer_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend tree [$output getNet]
          }
        }
      }
    }
  }
  return $tree
}

# The net of a buffer tree with a sink nearest a point, so that a new load
# joins the tree where it is and no long wire is added
proc nearest_tree_net {net point} {
  set best $net
  set best_distance inf
  foreach candidate [buffer_tree $net] {
    foreach iterm [$candidate getITerms] {
      set d [distance [centre [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best $candidate
        set best_distance $d
      }
    }
  }
  return $best
}

# The cluster nearest a point that has an unused spare of every kind that
# the change needs, so that one tie net alone is touched. A spare is unused
# while its outputs are open.
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

proc nearest_cluster {block kinds point} {
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+)_} [$inst getName]] && [unused $inst]} {
      regexp {^(spare_c\d+)_} [$inst getName] -> cluster
      dict lappend clusters $cluster $inst
    }
  }
  set best ""
  set best_distance inf
  dict for {cluster insts} $clusters {
    set chosen [dict create]
    foreach kind $kinds {
      foreach inst $insts {
        if {[string match "${kind}_*" [[$inst getMaster] getName]] && $inst ni [dict values $chosen]} {
          dict set chosen $kind $inst
          break
        }
      }
    }
    if {[dict size $chosen] != [llength [lsort -unique $kinds]]} {
      continue
    }
    set d [distance [midpoint {*}$insts] $point]
    if {$d < $best_distance} {
      set best $chosen
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 993 "no cluster has an unused spare of each kind: $kinds"
  }
  return $best
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 988 "[$inst getName] has no output"
}

# Wire layers of a net, vias by the layers that they join
proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[lsearch -exact $layers [$layer getName]] < 0} {
          lappend layers [$layer getName]
        }
      }
    } elseif {[lsearch -exact $layers [[$shape getTechLayer] getName]] < 0} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return $layers
}

# ----------------------------------------------------------------------------
# Registers and nets of the change
# ----------------------------------------------------------------------------
# The taps on the commit, trim strobe and reset trees are the tree nets with
# a sink nearest the change, so that a new load joins a tree where it is.
proc eco2_registers {block} {
  return [dict create \
    trim_stb [register $block u_trim.trim_stb] \
    cmt_stb [register $block u_sequencer.cmt_stb] \
    cmt_host [register $block u_sequencer.cmt_host] \
    host_pending [register $block u_sequencer.host_pending_q] \
    core_reset [register $block u_reset.core_rst_n]]
}

proc eco2_nets {block} {
  set registers [eco2_registers $block]
  dict with registers {}
  set around [midpoint $trim_stb $cmt_stb]
  set nets [dict create \
    trim_d [pin_net $trim_stb D] \
    cmt_d [pin_net $cmt_stb D] \
    host_d [pin_net $cmt_host D] \
    pending_d [pin_net $host_pending D] \
    commit_low [nearest_tree_net [pin_net $cmt_stb QN] $around] \
    trim_low [nearest_tree_net [pin_net $trim_stb QN] $around] \
    reset_high [nearest_tree_net [pin_net $core_reset QN] [centre $trim_stb]]]

  # The scan input that trim_stb drives: the chain's next element
  set next_si ""
  foreach net [buffer_tree [pin_net $trim_stb QN]] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next_si $iterm
      }
    }
  }
  if {$next_si eq ""} {
    utl::error FLW 994 "trim_stb drives no scan input"
  }
  dict set nets next_si $next_si
  dict set nets shift_net [$next_si getNet]
  return $nets
}
