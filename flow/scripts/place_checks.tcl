# ==============================================================================
# place_checks.tcl : constraint, macro and supply checks after placement
# ==============================================================================

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------------------------

# The flow's own SDC copies are written back by the timer and drop what matched
# nothing, so the source SDC is read again here with each lookup checked one
# pattern at a time. A pattern that a filter alone empties is allowed.
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
set ::unmatched_lookups {}

proc checked_lookup {command arguments} {
    set patterns {}
    set options  {}
    set plain    1
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -quiet - -of_objects { set plain 0 }
            -filter              { incr index }
            -regexp - -nocase - -hierarchical - -hier { lappend options $word }
            default              { lappend patterns {*}$word }
        }
    }
    if {$plain} {
        foreach pattern $patterns {
            if {[llength [::sta::${command}_unchecked -quiet {*}$options $pattern]] == 0} {
                lappend ::unmatched_lookups "$command $pattern"
            }
        }
    }
    return [::sta::${command}_unchecked {*}$arguments]
}

foreach command $lookups {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} "checked_lookup $command \$args"
    interp alias {} ::$command {} ::sta::$command
}

read_sdc $::env(FLOW_SDC_FILE)

foreach command $lookups {
    interp alias {} ::$command {}
    rename ::sta::$command {}
    rename ::sta::${command}_unchecked ::sta::$command
    interp alias {} ::$command {} ::sta::$command
}

foreach lookup [lsort -unique $::unmatched_lookups] {
    lappend failures "SDC lookup matches nothing: $lookup"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ------------------------------------------------------------------------------

if {![check_setup -verbose]} {
    lappend failures "check_setup reports gaps in the constraints (listed above)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "Macro $name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "Macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "Macro $name is off the manufacturing grid"
    }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    set box_a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set box_b [[lindex $macros $second] getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]
            && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            lappend failures "Macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_supplies < 20} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are unconnected"
}

# Cells are not on their rows before legalization, so the grid is judged with
# its macros alone.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
        lappend failures "Power grid of $net is not connected: $result"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "PLACE CHECK FAILED: $failure"
}
if {[llength $failures]} {
    utl::error FLW 960 "[llength $failures] placement checks failed."
}
utl::info FLW 961 "Placement checks passed: constraints, macros, supplies."
