# ============================================================================
# place_report.tcl   Placement figures and the checks that gate CI
# ============================================================================
# Writes REPORTS_DIR/place_checks.txt, one figure a line, and the placed
# layout as DEF for the floorplan check and the early sign-off.

set block [ord::get_db_block]
set units [$block getDefUnits]
set report [open $::env(REPORTS_DIR)/place_checks.txt w]

# Timing
estimate_parasitics -placement
puts $report [format "setup_wns_ps %.1f" [expr {min(0, [worst_slack -max])}]]
puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $report [format "setup_worst_ps %.1f" [worst_slack -max]]
puts $report [format "hold_worst_ps %.1f" [worst_slack -min]]

# Unconstrained endpoints, unclocked registers and loops. check_setup gives
# 1 when clean; a gap it reports without a count still counts as one.
foreach {name flag} {
  unconstrained_endpoints -unconstrained_endpoints
  unclocked_registers     -no_clock
  combinational_loops     -loops
  generated_clocks        -generated_clocks
} {
  set clean [with_output_to_variable text "check_setup -verbose $flag"]
  set count 0
  foreach {match number} [regexp -all -inline {There (?:are|is) (\d+)} $text] {
    incr count $number
  }
  if {!$clean && $count == 0} {
    set count 1
  }
  puts $report "$name $count"
}

# Legality, macros included
set faults $::env(REPORTS_DIR)/place_faults.rpt
file delete $faults
if {[catch {check_placement -verbose -report_file_name $faults}]} {
  set violations 1
  if {[file exists $faults]} {
    set handle [open $faults]
    set violations [llength [regexp -all -inline -line {^\s*\S.*$} [read $handle]]]
    close $handle
  }
} else {
  set violations 0
}
puts $report "placement_violations $violations"

# Supplies: every instance on both rails, and wires on each supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    incr open_supplies
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt}]} {
    incr open_supplies
  }
}
puts $report "unconnected_supply_pins $open_supplies"

# Area, utilization and thresholds
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set cells 0
set flops 0
array set threshold {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  if {[$master isSequential]} {
    incr flops
  }
  if {[regexp {_75t_(R|L|SL)$} $name -> flavour]} {
    incr threshold($flavour)
  }
}
puts $report "cells $cells"
puts $report "sequential_cells $flops"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
foreach flavour {R L SL} {
  puts $report [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $threshold($flavour) / $cells}]]
}
close $report

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place.v
