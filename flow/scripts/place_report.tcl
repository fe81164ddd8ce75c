# ==============================================================================
# place_report.tcl : timing of the placed design at SS and FF
# ==============================================================================

set report $::env(REPORTS_DIR)/3_place_timing.rpt

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Layout constraints
# ------------------------------------------------------------------------------

set stream [open $report w]
puts $stream "Layout constraints, scan pins free"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------

# The functional SDC holds the scan pins by case analysis over the same clocks
# and budgets.
read_sdc $::env(FUNC_SDC_FILE)

set stream [open $report a]
puts $stream "\nFunctional constraints"
close $stream
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
