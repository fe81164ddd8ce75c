# ==============================================================================
# place_post.tcl : setup repair of the placed design, then its report
# ==============================================================================

# The stock stages up to here size and buffer only for slew and load, so the
# first repair on placed wires would otherwise come after the clock tree.
# Synthesis stops once its own estimate meets the period, and that estimate
# reads 25 to 190 ps optimistic once the cells are placed.

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

source [file join $::env(FLOW_SCRIPTS) place_report.tcl]
