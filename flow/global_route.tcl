# ===========================================================================
# global_route.tcl  Global routing and repair on routed estimates
# ===========================================================================

source flow/setup.tcl
source flow/backend.tcl
read_corner_views {SS FF}
read_db $build/cts.odb
read_clocked_constraints
set_cell_choice
source_rule padding

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signals use M2 to M7, with M1 left to the cells' pins. The clock rule puts
# every net above the leaf buffers on M6 and M7.
set_routing_layers -signal M2-M7
source_rule clock_layers
set_global_routing_layer_adjustment M2-M7 0.25

# The router counts a clock gate's clock pin as a register's, so a net that
# feeds only gates and buffers would take the signal layers. Every net above
# the leaves, found as the rule check finds it, is held to M6 and M7 by name.
source scripts/layout_common.tcl
source $::env(LAYOUT_HOOKS)
set clock_trunks [nonleaf_clock_nets [ord::get_db_block]]
keep_net_layers $clock_trunks M6-M7
puts "global_route: [llength $clock_trunks] clock nets above the leaves on M6-M7"

# ---------------------------------------------------------------------------
# Register file pins
# ---------------------------------------------------------------------------
# The M4 pins sit 24 nm from the ends of the macro's M4 supply bars, so any
# via dropped onto a pin from M5 breaks spacing to a bar. M5 is blocked over
# the pin strip of every macro, and the pins are entered along M4 from the
# west. Where a supply strap crosses the strip, the strip ends the wide-wire
# spacing short of it and keeps one M5 pitch of width, reaching west if it
# must.
set block     [ord::get_db_block]
set m5        [[ord::get_db_tech] findLayer M5]
set pin_strip [ord::microns_to_dbu 0.1]
set wide_gap  [ord::microns_to_dbu 0.072]
set m5_pitch  [ord::microns_to_dbu 0.048]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps $box }
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box   [$inst getBBox]
  set left  [$box xMin]
  set right [expr {$left + $pin_strip}]
  foreach strap $straps {
    if {[$strap xMax] > $left && [$strap xMin] < $right && [$strap yMax] > [$box yMin] && [$strap yMin] < [$box yMax]} {
      set right [expr {min($right, [$strap xMin] - $wide_gap)}]
    }
  }
  set left [expr {min($left, $right - $m5_pitch)}]
  odb::dbObstruction_create $block $m5 $left [$box yMin] $right [$box yMax]
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -congestion_report_file $build/reports/global_route_congestion.rpt

# ---------------------------------------------------------------------------
# Repair on routed estimates
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8

source_rule padding
detailed_placement
check_placement

# The repairs are routed again in full, which takes seconds here.
global_route -congestion_report_file $build/reports/global_route_congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report $build/reports/global_route_timing.rpt
report_worst_slack -max                                         > $report
report_worst_slack -min                                        >> $report
report_tns                                                     >> $report
report_check_types -max_slew -max_capacitance -violators       >> $report
report_checks -path_delay max -group_path_count 10 -digits 1   >> $report
report_checks -path_delay min -group_path_count 5 -digits 1    >> $report
report_design_area                                             >> $report

write_db $build/global_route.odb
