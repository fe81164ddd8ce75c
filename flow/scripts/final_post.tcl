# ==============================================================================
# final_post.tcl : routed timing with each corner's parasitics
# ==============================================================================

# The stock report reads the extracted parasitics once, which left fast-corner
# hold a few ps off sign-off. ASAP7 has one set of extraction rules, so both
# corners read the same file.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_timing.rpt

proc summary {report title} {
    set stream [open $report a]
    puts $stream "\n$title"
    close $stream
    foreach corner {slow fast} {
        foreach check {max min} {
            set stream [open $report a]
            puts $stream "[dict get {max Setup min Hold} $check] at $corner"
            close $stream
            report_checks -path_delay $check -corner $corner -format slack_only -digits 1 >> $report
        }
    }
}

# ------------------------------------------------------------------------------
# Layout constraints
# ------------------------------------------------------------------------------

close [open $report w]
summary $report "Layout constraints, scan pins free"
report_tns -digits 1 >> $report

# ------------------------------------------------------------------------------
# Functional mode
# ------------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival only once the SDC is told
# that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
summary $report "Functional constraints"
report_tns -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report
