# ===========================================================================
# global_place.tcl  Timing-driven global placement of cte
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/scan_swap.odb
read_constraints
set_cell_choice
source_rule padding

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The target density keeps every region under 60% after placement, so the
# padded cells and the clock tree still fit.
set_routing_layers -signal M2-M7 -clock M2-M7
global_placement -timing_driven -routability_driven -density 0.60

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
file mkdir $build/reports
report_worst_slack -max                  > $build/reports/global_place_timing.rpt
report_wns                              >> $build/reports/global_place_timing.rpt
report_tns                              >> $build/reports/global_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} \
  -format full_clock_expanded -digits 1 >> $build/reports/global_place_timing.rpt
report_design_area                      >> $build/reports/global_place_timing.rpt

write_db $build/global_place.odb
