# ==============================================================================
# vt_mix_report.tcl : hand-off Vt mix and leakage report
# ==============================================================================

# tclsh scripts/vt_mix_report.tcl RECOVERED_LOG UNRECOVERED_LOG REPORT [STEP]
#
# Both logs are outputs of scripts/vt_mix.tcl, of the layout after and before
# STEP (default Vt recovery). The report is written only when
# every figure of both logs is read and adds up, and the recovered layout meets
# its limits. Otherwise the script exits with 1 and leaves no report.

proc stop {message} {
    puts stderr "ERROR $message"
    exit 1
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
    stop "usage: tclsh vt_mix_report.tcl RECOVERED_LOG UNRECOVERED_LOG REPORT \[STEP\]"
}
lassign $argv recovered_log unrecovered_log report step
if {$step eq ""} {
    set step "Vt recovery"
    set step_short "recovery"
} else {
    set step_short $step
}
file delete -force $report

set groups {SLVT LVT RVT Other}

# ------------------------------------------------------------------------------
# Log reader
# ------------------------------------------------------------------------------

# Returns a dict of the figures of one vt_mix.tcl log. Every line from the
# section title on must be known, so a changed or cut log fails here.
proc read_log {path} {
    if {![file readable $path]} {
        stop "$path can't be read"
    }
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    set start [lsearch -regexp $lines {^Vt mix of }]
    if {$start < 0} {
        stop "$path has no Vt mix section"
    }
    regexp {^Vt mix of (\S+), by instance of standard cells$} [lindex $lines $start] -> layout
    if {![info exists layout]} {
        stop "$path: unexpected title [lindex $lines $start]"
    }
    set figures [dict create layout $layout macros {} failures {}]

    set number {([0-9]+(?:\.[0-9]+)?)}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {$line eq "" || [regexp {^  Group +Cells +Share +TT leakage \(uW\)$} $line]} {
            continue
        }
        if {[regexp "^  (SLVT|LVT|RVT|Other) +(\[0-9\]+) +$number% +$number\$" $line \
                 -> group cells share leakage]} {
            dict set figures group $group [list $cells $leakage]
        } elseif {[regexp "^  Standard cells +(\[0-9\]+) +100.0% +$number\$" $line -> cells leakage]} {
            dict set figures cells [list $cells $leakage]
        } elseif {[regexp "^  Macros +(\[0-9\]+) +$number\$" $line -> cells leakage]} {
            dict set figures macro_total [list $cells $leakage]
        } elseif {[regexp "^  Total +$number\$" $line -> leakage]} {
            dict set figures total $leakage
        } elseif {[regexp {^  Macro leakage rests on typical-only memory views} $line]} {
            continue
        } elseif {[regexp {^  Physical only +([0-9]+) } $line -> cells]} {
            dict set figures physical $cells
        } elseif {[regexp "^  Macro (\\S+) +(\[0-9\]+) +$number\$" $line -> master cells leakage]} {
            dict set figures macros $master [list $cells $leakage]
        } elseif {[regexp {^FAIL (.*)$} $line -> text]} {
            dict lappend figures failures $text
        } elseif {[regexp {^ERROR (.*)$} $line -> text]} {
            stop "$path: $text"
        } elseif {[regexp {^VT MIX PASSED: SLVT at most ([0-9.]+)%, RVT at least ([0-9.]+)%$} $line \
                       -> slvt_max rvt_min]} {
            dict set figures verdict passed
            dict set figures limits [list $slvt_max $rvt_min]
        } elseif {$line eq "VT MIX FAILED"} {
            dict set figures verdict failed
        } else {
            stop "$path: unparsed line: $line"
        }
    }

    foreach key {group cells macro_total total physical verdict} {
        if {![dict exists $figures $key]} {
            stop "$path: no $key figure"
        }
    }
    foreach group $::groups {
        if {![dict exists $figures group $group]} {
            stop "$path: no $group row"
        }
    }

    # The rows must add up to the totals.
    set cells 0
    set leakage 0.0
    foreach group $::groups {
        lassign [dict get $figures group $group] group_cells group_leakage
        incr cells $group_cells
        set leakage [expr {$leakage + $group_leakage}]
    }
    lassign [dict get $figures cells] total_cells total_leakage
    if {$cells != $total_cells || abs($leakage - $total_leakage) > 0.01} {
        stop "$path: the Vt rows give $cells cells and $leakage uW, the total $total_cells and $total_leakage"
    }
    if {$total_cells == 0} {
        stop "$path: no standard cells"
    }
    set cells 0
    set leakage 0.0
    dict for {master row} [dict get $figures macros] {
        incr cells [lindex $row 0]
        set leakage [expr {$leakage + [lindex $row 1]}]
    }
    lassign [dict get $figures macro_total] macro_cells macro_leakage
    if {$cells != $macro_cells || abs($leakage - $macro_leakage) > 0.01} {
        stop "$path: the macro rows give $cells macros and $leakage uW, the total $macro_cells and $macro_leakage"
    }
    if {$macro_cells == 0} {
        stop "$path: no memory macros"
    }
    return $figures
}

set after  [read_log $recovered_log]
set before [read_log $unrecovered_log]

if {[dict get $after layout] eq [dict get $before layout]} {
    stop "both logs are of [dict get $after layout]"
}
if {[dict get $after verdict] ne "passed"} {
    stop "[dict get $after layout] misses its Vt limits: [join [dict get $after failures] {; }]"
}
if {[dict get $after macros] ne [dict get $before macros]} {
    stop "the memories differ between the two layouts"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc share {figures group} {
    set cells [lindex [dict get $figures cells] 0]
    return [expr {100.0 * [lindex [dict get $figures group $group] 0] / $cells}]
}

proc change {old new} {
    if {$old == 0} {
        return "-"
    }
    return [format "%+.1f%%" [expr {100.0 * ($new - $old) / $old}]]
}

set lines {}
lappend lines "Vt mix and TT leakage of [file rootname [dict get $after layout]]"
lappend lines "Written by scripts/vt_mix_report.tcl from two runs of scripts/vt_mix.tcl:"
lappend lines "  after $step   [dict get $after layout]"
lappend lines "  before $step  [dict get $before layout]"
lappend lines ""

lassign [dict get $after limits] slvt_max rvt_min
lappend lines "1. Vt mix by instance of standard cells"
lappend lines ""
lappend lines [format "  %-15s %10s %8s %10s %8s" Class "Before" "Share" "After" "Share"]
foreach group [concat $groups {"Standard cells"}] {
    if {$group eq "Standard cells"} {
        lappend lines [format "  %-15s %10d %7.1f%% %10d %7.1f%%" $group \
            [lindex [dict get $before cells] 0] 100.0 [lindex [dict get $after cells] 0] 100.0]
    } else {
        lappend lines [format "  %-15s %10d %7.1f%% %10d %7.1f%%" $group \
            [lindex [dict get $before group $group] 0] [share $before $group] \
            [lindex [dict get $after group $group] 0] [share $after $group]]
    }
}
lappend lines ""
lappend lines [format "  Limits after $step_short: SLVT at most %s%%, RVT at least %s%%. Met with SLVT %.1f%% and RVT %.1f%%." \
    $slvt_max $rvt_min [share $after SLVT] [share $after RVT]]
lappend lines [format "  Physical-only cells (taps, fill, decap), left out: %d before, %d after." \
    [dict get $before physical] [dict get $after physical]]
lappend lines "  They are not in the netlist, and the kit gives them no Liberty view."
lappend lines ""

lappend lines "2. TT leakage of standard cells (uW)"
lappend lines ""
lappend lines [format "  %-15s %10s %10s %8s" Class Before After Change]
foreach group [concat $groups {"Standard cells"}] {
    if {$group eq "Standard cells"} {
        set old [lindex [dict get $before cells] 1]
        set new [lindex [dict get $after cells] 1]
    } else {
        set old [lindex [dict get $before group $group] 1]
        set new [lindex [dict get $after group $group] 1]
    }
    lappend lines [format "  %-15s %10.3f %10.3f %8s" $group $old $new [change $old $new]]
}
lappend lines ""

lappend lines "3. Memories, estimates from typical-only views"
lappend lines ""
lappend lines [format "  %-26s %6s %16s" Macro Count "TT leakage (uW)"]
dict for {master row} [dict get $after macros] {
    lappend lines [format "  %-26s %6d %16.3f" $master {*}$row]
}
lappend lines [format "  %-26s %6d %16.3f" Memories {*}[dict get $after macro_total]]
lappend lines [format "  %-26s %6s %16.3f" "Block, after $step_short" "" [dict get $after total]]
lappend lines ""
lappend lines "  The memories have a typical view only, so their leakage and the block's"
lappend lines "  total are estimates. The $step leaves the memories unchanged."

set channel [open $report.new w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $report.new $report
puts [join $lines "\n"]
