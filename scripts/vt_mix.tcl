# ==============================================================================
# vt_mix.tcl : Vt mix by instance and TT leakage
# ==============================================================================

# Run in the router's Tcl with VT_DEF set to a placed or routed DEF (or a
# database of the flow). Exits with 1 when the mix misses its limits, and with
# 2 when a figure can't be computed.

set slvt_max 35.0
set rvt_min  30.0

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# Leakage comes from the TT Liberty of every Vt. The memories have a typical
# view only, which is read for them at any corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib*]
    }
}
foreach lib [lsort [glob $lib_dir/fake*.lib]] {
    read_liberty $lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [lsort [glob $lef_dir/fake*.lef]] {
    read_lef $lef
}

set layout $::env(VT_DEF)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

# ------------------------------------------------------------------------------
# Instances by Vt
# ------------------------------------------------------------------------------

set failures {}
set errors   {}
set scene    [sta::cmd_scene]
set groups   {SLVT LVT RVT Other}
foreach group [concat $groups macro physical] {
    set count($group)   0
    set leakage($group) 0.0
}

# Taps, fill and decap are physical only and are left out of the mix.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set vt_names {SL SLVT L LVT R RVT}

foreach cell [get_cells *] {
    set master_name [get_property $cell ref_name]
    if {![info exists kind($master_name)]} {
        set type [[[ord::get_db] findMaster $master_name] getType]
        if {$type in $physical || [string match ENDCAP* $type]} {
            set kind($master_name) physical
        } elseif {[string match BLOCK* $type]} {
            set kind($master_name) macro
        } elseif {[regexp {_(SL|L|R)$} $master_name -> suffix]} {
            set kind($master_name) [dict get $vt_names $suffix]
        } else {
            set kind($master_name) Other
        }
        if {$kind($master_name) ne "physical"
            && [llength [get_lib_cells -quiet */$master_name]] == 0} {
            lappend errors "$master_name has no TT Liberty model"
        }
    }

    set group $kind($master_name)
    incr count($group)
    if {$group eq "physical"} {
        continue
    }
    set cell_power [lindex [sta::instance_power $cell $scene] 2]
    set leakage($group) [expr {$leakage($group) + $cell_power}]
    if {$group eq "macro"} {
        if {![info exists macro_count($master_name)]} {
            set macro_count($master_name)   0
            set macro_leakage($master_name) 0.0
        }
        incr macro_count($master_name)
        set macro_leakage($master_name) [expr {$macro_leakage($master_name) + $cell_power}]
    }
}

set cells 0
set cell_leakage 0.0
foreach group $groups {
    incr cells $count($group)
    set cell_leakage [expr {$cell_leakage + $leakage($group)}]
}
if {$cells == 0} {
    lappend errors "no standard cells in $layout"
    set cells 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc share {part} {
    return [expr {100.0 * $part / $::cells}]
}

puts ""
puts "Vt mix of [file tail $layout], by instance of standard cells"
puts [format "  %-16s %8s %8s %16s" Group Cells Share "TT leakage (uW)"]
foreach group $groups {
    puts [format "  %-16s %8d %7.1f%% %16.3f" $group $count($group) [share $count($group)] \
        [expr {1e6 * $leakage($group)}]]
}
puts [format "  %-16s %8d %7.1f%% %16.3f" "Standard cells" $cells 100.0 [expr {1e6 * $cell_leakage}]]
puts [format "  %-16s %8d %8s %16.3f" "Macros" $count(macro) "" [expr {1e6 * $leakage(macro)}]]
puts [format "  %-16s %8s %8s %16.3f" "Total" "" "" [expr {1e6 * ($cell_leakage + $leakage(macro))}]]
puts "  Macro leakage rests on typical-only memory views and is an estimate."
puts [format "  %-16s %8d   taps, fill and decap, left out" "Physical only" $count(physical)]
foreach master [lsort [array names macro_count]] {
    puts [format "  Macro %-26s %4d %16.3f" $master $macro_count($master) \
        [expr {1e6 * $macro_leakage($master)}]]
}

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

if {[share $count(SLVT)] > $slvt_max} {
    lappend failures [format "SLVT %.1f%% is above %.0f%%" [share $count(SLVT)] $slvt_max]
}
if {[share $count(RVT)] < $rvt_min} {
    lappend failures [format "RVT %.1f%% is below %.0f%%" [share $count(RVT)] $rvt_min]
}

foreach error $errors {
    puts "ERROR $error"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $errors]} {
    puts "VT MIX FAILED"
    exit 2
}
if {[llength $failures]} {
    puts "VT MIX FAILED"
    exit 1
}
puts "VT MIX PASSED: SLVT at most $slvt_max%, RVT at least $rvt_min%"
exit 0
