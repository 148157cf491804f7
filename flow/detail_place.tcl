# ===========================================================================
# detail_place.tcl  Legalized placement of cte with scan chains
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/scan_stitch.odb
read_constraints
set_cell_choice
source_rule padding

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every cell on both supplies, every endpoint constrained
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} { error "detail_place: $open_supplies supply pins unconnected" }

estimate_parasitics -placement
set unconstrained [sta::endpoint_violation_count max]
with_output_to_variable setup_problems { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
if {[string trim $setup_problems] ne ""} {
  puts $setup_problems
  error "detail_place: timing setup is incomplete"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set report $build/reports/place_timing.rpt
report_worst_slack -max                  > $report
report_wns                              >> $report
report_tns                              >> $report
report_worst_slack -min                 >> $report
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -digits 1                             >> $report
report_design_area                      >> $report
report_cell_usage                       >> $report

write_db  $build/detail_place.odb
write_def $build/place.def
write_verilog $build/place.v
