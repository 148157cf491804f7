# ===========================================================================
# cte_900.tcl  Layout options of the 900 MHz speed grade
# ===========================================================================
# Sourced by flow/setup.tcl in every stage of the grade. Each entry sets one
# option where the grade differs from release 1.0; the rest keep their
# defaults.
