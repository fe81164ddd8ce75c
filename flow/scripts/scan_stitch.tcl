# ==============================================================================
# scan_stitch.tcl : scan chains by location after global placement
# ==============================================================================

# Chains 0 to 14 hold the core clock's flops and chain 15 the ring clock's.
# A chain never mixes the two clocks, so no lockup latch is needed. SDFHx1 has
# only QN, so every stage inverts and the scan data flips at each flop.

set block [ord::get_db_block]

set core_chains 15
set ring_chain  15

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc is_port {object} {
    return [string match "*dbBTerm*" $object]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
            && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Walks back through buffers, inverters and clock gates to the clock port.
proc clock_port {net} {
    global clock_of_net
    set name [$net getName]
    if {[info exists clock_of_net($name)]} {
        return $clock_of_net($name)
    }
    set driver [net_driver $net]
    set port ""
    if {$driver eq ""} {
        set port ""
    } elseif {[is_port $driver]} {
        set port [$driver getName]
    } else {
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input ne "NULL"} {
            set port [clock_port [$clock_input getNet]]
        } elseif {[llength $inputs] == 1} {
            set port [clock_port [[lindex $inputs 0] getNet]]
        }
    }
    set clock_of_net($name) $port
    return $port
}

# Source of a flop's D input behind buffers and inverters: a port, a flop or "".
proc data_source {flop} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[is_port $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]} {
        utl::error FLW 954 "Flop [$inst getName] ($master) has no scan twin and stays off the chains."
    }
    if {![is_scan_flop $inst]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch -- $port {
        clk      { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { utl::error FLW 950 "Scan flop [$inst getName] is not clocked from a clock port." }
    }
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------

# A synchronizer stage other than the last must feed the next stage and nothing
# else, so none may drive a scan output. The wrappers name their stages
# sync_stage, and a flop whose D comes from a port or from the other clock is
# caught as well.
proc synchronizer_stage {flop} {
    if {[string match "*sync_stage*" [$flop getName]]} {
        return 1
    }
    set source [data_source $flop]
    if {$source eq ""} {
        return 0
    }
    if {[is_port $source]} {
        return [expr {![string match scan_* [$source getName]]}]
    }
    set flop_clock   [clock_port [[$flop findITerm CLK] getNet]]
    set source_clock [clock_port [[$source findITerm CLK] getNet]]
    return [expr {$flop_clock ne $source_clock}]
}

# Moves the flop nearest the end that is no synchronizer stage to the end.
proc end_on_plain_flop {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $order $index]
        if {![synchronizer_stage $flop]} {
            return [concat [lreplace $order $index $index] [list $flop]]
        }
    }
    utl::error FLW 951 "Every flop of a chain is a synchronizer stage."
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each chain takes a vertical strip of the die, runs south along the strip's
# west half and back north along its east half, so that both of its ends lie
# near the scan pins on the north edge.
proc strip_order {flops} {
    set placed {}
    foreach flop $flops {
        lappend placed [concat $flop [centre $flop]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set west   [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east   [lsort -integer -index 2 [lrange $placed $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    return $order
}

# Core strips hold equal counts of flops, so the chains differ by one at most.
set by_x {}
foreach flop $core_flops {
    lappend by_x [list $flop [lindex [centre $flop] 0]]
}
set by_x [lsort -integer -index 1 $by_x]

set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    set strip {}
    foreach entry [lrange $by_x $first $last] {
        lappend strip [lindex $entry 0]
    }
    lappend chains [end_on_plain_flop [strip_order $strip]]
}
lappend chains [end_on_plain_flop [strip_order $ring_flops]]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 952 "Port $name is missing."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A scan output is tied low until it is stitched. The tie cell goes once the
# port is moved onto the chain's last flop.
proc drive_port {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        if {[llength [$old_net getBTerms]] == 0} {
            set loads 0
            set ties {}
            foreach iterm [$old_net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    lappend ties [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $old_net
            }
        }
    }
    $bterm connect $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance"

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set scan_output [$flop findITerm QN]
        set previous [$scan_output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$flop getName]"]
            $scan_output connect $previous
        }
        puts $report "$chain\t$position\t[$flop getName]"
        incr position
    }
    drive_port "scan_out\[$chain\]" $previous
    utl::info FLW 953 "Scan chain $chain: [llength $order] flops."
}
close $report
