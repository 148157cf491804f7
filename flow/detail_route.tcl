# ===========================================================================
# detail_route.tcl  Detailed routing of cte
# ===========================================================================

source flow/setup.tcl
source flow/backend.tcl
read_corner_views {SS FF}
read_db $build/global_route.odb
read_clocked_constraints
set_cell_choice

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# The reserved M7 tracks are obstructions in the database and the clock
# nets keep the layers of their guides.
set_routing_layers -signal M2-M7
source_rule clock_layers
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -output_drc           $build/reports/detail_route_drc.rpt \
  -verbose 1

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set violations [drt::detailed_route_num_drvs]
puts "detail_route: $violations violations"

write_db  $build/detail_route.odb
write_def $build/detail_route.def
