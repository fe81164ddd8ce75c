# ==============================================================================
# utilization.tcl : cell and macro area over the core
# ==============================================================================

# Run in the router's Tcl with UTILIZATION_DEF set to a placed or routed DEF.
# The figure is the floorplan check's own: every instance but fill, decap and
# antenna diodes, over the core. That check holds it to its limits.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $lef_dir/fake*.lef]] {
    read_lef $lef
}

set layout $::env(UTILIZATION_DEF)
read_def $layout

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core is taken from the rows, because the database gives the die as core
# when a DEF has none.
set core_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$core_box eq ""} {
        set core_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $core_box x_min y_min x_max y_max
        set core_box [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
                           [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
    }
}
if {$core_box eq ""} {
    set core_box {0 0 0 0}
}
lassign $core_box x_min y_min x_max y_max
set core_width  [expr {($x_max - $x_min) / double($dbu)}]
set core_height [expr {($y_max - $y_min) / double($dbu)}]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

foreach group {cells taps macros spacers} {
    set count($group) 0
    set area($group)  0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[string match BLOCK* $type]} {
        set group macros
    } elseif {$type eq "CORE_WELLTAP"} {
        set group taps
    } elseif {$type in {CORE_SPACER CORE_ANTENNACELL}} {
        set group spacers
    } else {
        set group cells
    }
    incr count($group)
    set area($group) [expr {$area($group) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

set core_area [expr {$core_width * $core_height}]
set used_area [expr {$area(cells) + $area(taps) + $area(macros)}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set failures {}
if {$core_area <= 0.0} {
    lappend failures "[file tail $layout] has no rows"
}
if {$count(cells) == 0 || $count(macros) == 0} {
    lappend failures "[file tail $layout] holds $count(cells) cells and $count(macros) macros"
}

puts ""
puts "Utilization of [file tail $layout]"
puts [format "  %-28s %8s %14s" Group Instances "Area (um2)"]
puts [format "  %-28s %8d %14.1f" "Standard cells" $count(cells) $area(cells)]
puts [format "  %-28s %8d %14.1f" "Taps" $count(taps) $area(taps)]
puts [format "  %-28s %8d %14.1f" "Macros" $count(macros) $area(macros)]
puts [format "  %-28s %8d %14.1f" "Fill and decap, not counted" $count(spacers) $area(spacers)]
puts [format "  %-28s %8s %14.1f" "Core" "" $core_area]
puts [format "  Core %.2f x %.2f um" $core_width $core_height]

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "UTILIZATION FAILED"
    exit 1
}
puts [format "UTILIZATION %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used_area / $core_area}]]
exit 0
