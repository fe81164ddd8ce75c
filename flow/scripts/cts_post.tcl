# ==============================================================================
# cts_post.tcl : memory clock lead, port budgets and repair
# ==============================================================================

# The memories need 55 ps of hold (50 ps derated by 10%) on 1,138 inputs. Each
# is clocked from a higher level of its registers' tree, so that those inputs
# need no hold buffers. The lead about doubles at SS, where it must stay below
# the read access, or the read data breaks hold.
set hold_aim       15.0
set memory_buffer  BUFx12_ASAP7_75t_R
set delay_buffer   BUFx2_ASAP7_75t_R
set buffer_setback 5.0
set repeater_span  60.0

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Mean of the early and late rising arrival at the fast corner, in ps.
proc fast_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 962 "No rising clock arrival at [get_full_name $pin]."
    }
    return [expr {($early + $late) / 2.0}]
}

# Worst hold slack at a memory's inputs and on its read data, all corners.
proc memory_hold {name} {
    set inputs  [get_pins $name/* -filter "direction == input && name != clk"]
    set outputs [get_pins $name/* -filter "direction == output"]
    set result {}
    foreach pins [list $inputs $outputs] {
        set worst 1e9
        foreach pin $pins {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        lappend result $worst
    }
    return $result
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# Flops that drive a memory's inputs, behind buffers and inverters.
proc launch_registers {memory} {
    set found {}
    foreach iterm [$memory getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
            || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set net [$iterm getNet]
        for {set depth 0} {$depth < 6} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set inst [$driver getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                dict set found [$inst getName] $inst
                break
            }
            set input [single_input $inst]
            if {$input eq ""} {
                break
            }
            set net [$input getNet]
        }
    }
    return [dict values $found]
}

# Nets of a clock tree below its root net, through buffers only, by depth.
proc tree_levels {root} {
    set levels [list [list $root]]
    set current [list $root]
    while {[llength $current]} {
        set next {}
        foreach net $current {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] eq "INPUT"
                    && [string match BUF* [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {[$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        if {[llength $next]} {
            lappend levels $next
        }
        set current $next
    }
    return $levels
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a level whose driver stands nearest to a point, in database units.
proc nearest_net {nets point} {
    set best ""
    set best_distance ""
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [pin_location $driver] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Buffers from a tap net's driver to a point next to a memory's clock pin, at
# most span apart, the last one driving the pin. Returns the new instances.
proc build_branch {memory tap end master span} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [pin_location [net_driver $tap]] start_x start_y
    lassign $end end_x end_y
    set distance [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($units)}]
    set count [expr {max(1, int(ceil($distance / $span)))}]
    set instances {}
    set net $tap
    for {set index 1} {$index <= $count} {incr index} {
        set name "[$memory getName]_clock$index"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $index / double($count))}] \
            [expr {round($start_y + ($end_y - $start_y) * $index / double($count))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        lappend instances $buffer
    }
    [$memory findITerm clk] connect $net
    return $instances
}

proc remove_branch {memory instances} {
    [$memory findITerm clk] disconnect
    foreach buffer $instances {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------------
# Memories on the register tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tree_cache {}

foreach entry $::memory_clock_pins {
    lassign $entry memory_name root_name
    set memory [$block findInst $memory_name]
    set root   [$block findNet $root_name]
    if {$root eq "NULL"} {
        utl::error FLW 963 "Clock net $root_name of $memory_name is gone after the tree."
    }
    set clock_pin [$memory findITerm clk]

    set registers [launch_registers $memory]
    if {![llength $registers]} {
        utl::error FLW 964 "No register drives memory $memory_name."
    }
    set total 0.0
    foreach register $registers {
        set total [expr {$total + [fast_arrival [get_pins "[$register getName]/CLK"]]}]
    }
    set register_arrival [expr {$total / [llength $registers]}]

    # The last buffer stands a little off the pin edge, towards the core centre.
    lassign [pin_location $clock_pin] pin_x pin_y
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set offset [expr {round(($pin_x < $centre_x ? $buffer_setback : -$buffer_setback) * $units)}]
    set end [list [expr {$pin_x + $offset}] $pin_y]
    set location [list [expr {double($pin_x + $offset) / $units}] [expr {double($pin_y) / $units}]]
    set master [[ord::get_db] findMaster $memory_buffer]

    # From the leaves towards the root until the inputs meet hold. Each try
    # builds the branch afresh, with repeaters on a long way from the tap. The
    # levels are taken before any branch, so that no memory taps another's.
    if {![dict exists $tree_cache $root_name]} {
        dict set tree_cache $root_name [tree_levels $root]
    }
    set levels [dict get $tree_cache $root_name]
    set branch {}
    for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
        set tap [nearest_net [lindex $levels $level] [list $pin_x $pin_y]]
        if {$tap eq ""} {
            set tap $root
        }
        if {[llength $branch]} {
            remove_branch $memory $branch
        }
        set branch [build_branch $memory $tap $end $master $repeater_span]
        set tap_level $level
        estimate_parasitics -placement
        lassign [memory_hold $memory_name] input_hold read_hold
        if {$input_hold >= $hold_aim} {
            break
        }
    }

    # A tap can overshoot by a whole trunk stage. Delay buffers ahead of the
    # last buffer give lead back while the read data misses hold and the
    # inputs can spare it.
    set last  [get_pins "[[lindex $branch end] getName]/A"]
    set step  20.0
    set extra 0
    while {$read_hold < $hold_aim && $input_hold - $step >= $hold_aim && $extra < 12} {
        insert_buffer -buffer_cell $delay_buffer -load_pins $last \
            -location $location -buffer_name memory_delay -net_name memory_delay
        estimate_parasitics -placement
        set previous $input_hold
        lassign [memory_hold $memory_name] input_hold read_hold
        set step [expr {$previous - $input_hold}]
        incr extra
    }

    set lead [expr {$register_arrival - [fast_arrival [get_pins $memory_name/clk]]}]
    utl::info FLW 965 [format "Memory %s: %.1f ps ahead of its %d registers at FF, tap %s (level %d), %d repeaters, %d delay buffers, hold %.1f ps at inputs and %.1f ps on read data." \
                           $memory_name $lead [llength $registers] [$tap getName] $tap_level [llength $branch] $extra $input_hold $read_hold]
}

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------

source [file join $::env(FLOW_SCRIPTS) cts_scan_order.tcl]

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Slack after repair
# ------------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
