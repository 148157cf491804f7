# ===========================================================================
# final.tcl  Filler cells and hand-off views of cte
# ===========================================================================

source flow/setup.tcl
read_timing_views
read_db $build/eco.odb

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Plain fillers only, of every flavour so that each gap takes the implant of
# its neighbours. Decap cells placed after routing can break spacing to the
# wires above them.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement
global_connect

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
file mkdir $build/final
write_db      $build/final.odb
write_def     $build/final/cte.def
write_verilog $build/final/cte.v
