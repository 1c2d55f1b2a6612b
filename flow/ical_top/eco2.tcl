# ============================================================================
# eco2.tcl   Metal-only ECO 2 on the base top's routed database
# ============================================================================
# Run in a session of the flow on the base top's routed database. Spares
# nearest each change are found by query and connected, the revision bits
# move between their ties, and only the nets that changed are routed again.
# No cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set units [$block getDefUnits]
set out $::env(ECO2_RESULTS_DIR)
set checks [open $::env(ECO2_CHECKS) w]
set changed_layers $::env(ECO2_LAYERS)

# Worst slacks of both corners on the extracted wires
proc record {checks stage} {
  set spef $::env(ECO2_RESULTS_DIR)/eco2_$stage.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  foreach corner {slow fast} {
    puts $checks [format "%s_%s_setup_ps %.1f" $stage $corner [worst_slack -max -corner $corner]]
    puts $checks [format "%s_%s_hold_ps %.1f" $stage $corner [worst_slack -min -corner $corner]]
  }
  puts $checks "${stage}_slew_violations [sta::max_slew_violation_count]"
  puts $checks "${stage}_capacitance_violations [sta::max_capacitance_violation_count]"
  flush $checks
}

record $checks before

source flow/ical_top/eco2_nets.tcl

# ----------------------------------------------------------------------------
# Registers and nets of the change
# ----------------------------------------------------------------------------
set registers [eco2_registers $block]
set nets [eco2_nets $block]
dict with registers {}
dict with nets {}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set chosen [nearest_cluster $block {SDFHx1 AOI21x1 NAND2x1 AND3x1 AND2x2 AO21x1} \
  [midpoint $trim_stb $cmt_stb $cmt_host $host_pending]]
set strobe_second [dict get $chosen SDFHx1]
set strobe_gate [dict get $chosen AOI21x1]
set spacing_gate [dict get $chosen NAND2x1]
set cmt_gate [dict get $chosen AND3x1]
set host_gate [dict get $chosen AND2x2]
set pending_gate [dict get $chosen AO21x1]

# ----------------------------------------------------------------------------
# Touched nets and the layers of their base wiring
# ----------------------------------------------------------------------------
# The router rewires a touched net whole, so its base wiring must lie within
# the changed layers. A net that leaves them is refused before any change.
set touched {}
set roles [dict create]
proc touch {net role} {
  global touched roles
  lappend touched $net
  dict lappend roles [$net getName] $role
}

touch $trim_d "old D of u_trim.trim_stb"
touch $cmt_d "old D of cmt_stb"
touch $host_d "old D of cmt_host"
touch $pending_d "old D of host_pending_q"
touch $commit_low "cmt_stb QN"
touch $trim_low "u_trim.trim_stb QN"
touch $reset_high "core_rst_n QN (reset, active high)"
touch $shift_net "scan input of [[$next_si getInst] getName]"
foreach inst [list $strobe_second $strobe_gate $spacing_gate $cmt_gate $host_gate $pending_gate] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match "spare_c*_low" [[$iterm getNet] getName]]} {
      touch [$iterm getNet] "tie of the cluster"
    }
  }
}

# Revision bits 0 and 1 move from revision 1 to revision 2
set revision_moves {}
foreach {bit from to} {0 high low 1 low high} {
  set source [$block findInst "u_cfg.u_regs.g_revision\[$bit\].u_bit.u_$from"]
  set target [$block findInst "u_cfg.u_regs.g_revision\[$bit\].u_bit.u_$to"]
  if {$source eq "NULL" || $target eq "NULL"} {
    utl::error FLW 995 "revision bit $bit has no $from or $to cell"
  }
  set source_pin [output_pin $source]
  set target_pin [output_pin $target]
  touch [$source_pin getNet] "revision bit $bit, $from tie"
  if {[$target_pin getNet] ne "NULL"} {
    touch [$target_pin getNet] "revision bit $bit, $to tie"
  }
  lappend revision_moves $bit $source_pin $target_pin
}

set touched [lsort -unique $touched]
set refused 0
foreach net $touched {
  set outside {}
  foreach layer [wire_layers $net] {
    if {$layer ni $changed_layers} {
      lappend outside $layer
    }
  }
  puts $checks [format "touched_net %s %s (%s)" [$net getName] [join [lsort [wire_layers $net]] ,] \
    [join [lsort -unique [dict get $roles [$net getName]]] {, }]]
  if {[llength $outside]} {
    utl::warn FLW 996 "net [$net getName] has base wiring on [join $outside {, }], outside the changed layers"
    incr refused
  }
}
puts $checks "nets_outside_layers $refused"
flush $checks
if {$refused} {
  utl::error FLW 997 "$refused touched nets leave the changed layers [join $changed_layers {, }]"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# The global router follows every change from here on.
set cells_before [llength [$block getInsts]]
global_route -start_incremental

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 998 "net $name exists already"
  }
  return $net
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The spares and their tie nets are held against repair in the base. They
# are freed for the change and held again after it.
set held_nets {}
foreach inst [list $strobe_second $strobe_gate $spacing_gate $cmt_gate $host_gate $pending_gate] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
      lappend held_nets [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
}

# strobe_second: D with trim_stb's old D, in the chain after trim_stb
set second_low [new_net $block eco2_strobe_second_n]
move [pin $strobe_second D] $trim_d
move [pin $strobe_second SI] $shift_net
[pin $strobe_second QN] connect $second_low
move $next_si $second_low

# trim_stb <= !reset & (commit | strobe_second)
set trim_next [new_net $block eco2_trim_stb_next]
move [pin $strobe_gate A1] $commit_low
move [pin $strobe_gate A2] $second_low
move [pin $strobe_gate B] $reset_high
[pin $strobe_gate Y] connect $trim_next
move [pin $trim_stb D] $trim_next

# Not spaced: a commit strobe or a trim strobe in this cycle
set not_spaced [new_net $block eco2_not_spaced]
move [pin $spacing_gate A] $commit_low
move [pin $spacing_gate B] $trim_low
[pin $spacing_gate Y] connect $not_spaced

# cmt_stb and cmt_host wait until spaced
set cmt_next [new_net $block eco2_cmt_stb_next]
move [pin $cmt_gate A] $cmt_d
move [pin $cmt_gate B] $commit_low
move [pin $cmt_gate C] $trim_low
[pin $cmt_gate Y] connect $cmt_next
move [pin $cmt_stb D] $cmt_next

# The old D of cmt_host implies that of cmt_stb, so the spaced commit of
# cmt_stb serves both
set host_next [new_net $block eco2_cmt_host_next]
move [pin $host_gate A] $host_d
move [pin $host_gate B] $cmt_next
[pin $host_gate Y] connect $host_next
move [pin $cmt_host D] $host_next

# A host request served while not spaced stays pending
set pending_next [new_net $block eco2_host_pending_next]
move [pin $pending_gate A1] $host_d
move [pin $pending_gate A2] $not_spaced
move [pin $pending_gate B] $pending_d
[pin $pending_gate Y] connect $pending_next
move [pin $host_pending D] $pending_next

# Revision bits: every gate input moves to the other tie
foreach {bit source_pin target_pin} $revision_moves {
  set target_net [$target_pin getNet]
  if {$target_net eq "NULL"} {
    set target_net [new_net $block "eco2_revision_$bit"]
    $target_pin connect $target_net
    touch $target_net "revision bit $bit, new net of the tie"
  }
  foreach iterm [[$source_pin getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      move $iterm $target_net
    }
  }
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}
foreach inst [list $strobe_gate $spacing_gate $cmt_gate $host_gate $pending_gate] {
  $inst setDoNotTouch 1
}

touch $second_low "strobe_second QN"
touch $trim_next "new D of u_trim.trim_stb"
touch $not_spaced "not spaced"
touch $cmt_next "new D of cmt_stb"
touch $host_next "new D of cmt_host"
touch $pending_next "new D of host_pending_q"
set touched [lsort -unique $touched]
set taken_list [open $out/eco2_spares.txt w]
foreach inst [list $strobe_second $strobe_gate $spacing_gate $cmt_gate $host_gate $pending_gate] {
  utl::info FLW 999 "spare [$inst getName] ([[$inst getMaster] getName]) taken"
  puts $checks "spare [$inst getName] [[$inst getMaster] getName]"
  puts $taken_list "[$inst getName] [[$inst getMaster] getName]"
}
close $taken_list

# ----------------------------------------------------------------------------
# Routing of the touched nets alone
# ----------------------------------------------------------------------------
source $::env(ECO2_LAYERS_TCL)
keep_in_layers $touched $::env(ECO2_ROUTING_LAYERS)
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco2_drc.rpt \
  -output_maze $out/maze.log -verbose 1

# Layers of the new wiring
set outside 0
foreach net $touched {
  foreach layer [wire_layers $net] {
    if {$layer ni $changed_layers} {
      utl::warn FLW 989 "net [$net getName] routed on $layer, outside the changed layers"
      incr outside
    }
  }
}
puts $checks "touched_nets [llength $touched]"
puts $checks "routed_outside_layers $outside"
puts $checks "cells_added [expr {[llength [$block getInsts]] - $cells_before}]"
set drc [open $::env(REPORTS_DIR)/5_6_eco2_drc.rpt]
puts $checks "router_violations [regexp -all {violation type} [read $drc]]"
close $drc

record $checks after

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc

# Both modes on the written database
source flow/common/time_modes.tcl
time_modes $checks eco2 func $out/eco2_after.spef shift $::env(ECO2_SHIFT_SDC)
close $checks
