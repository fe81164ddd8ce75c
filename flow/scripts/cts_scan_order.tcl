# ==============================================================================
# cts_scan_order.tcl : scan chains ordered by clock leaf
# ==============================================================================

# Flops that share a leaf of the tree see almost the same clock, so a scan link
# between them needs no hold buffer. Each chain keeps its flops, its length and
# its last flop, and its leaves are taken in the order that the stitch by
# location gave them.

set block [ord::get_db_block]

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# The flop whose scan input hangs on a net, behind buffers and inverters.
proc next_scan_flop {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $inst
                }
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

# Traced from each scan input port, so that the step can run again on its
# own output.
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_scan_flop $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 4096} {
            utl::error FLW 970 "Scan chain $chain does not end."
        }
    }
    dict set chains $chain $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDFH* [[$inst getMaster] getName]]
}
set traced [llength [concat {*}[dict values $chains]]]
if {$traced != $scan_flops} {
    utl::error FLW 972 "The chains hold $traced of $scan_flops scan flops."
}

# ------------------------------------------------------------------------------
# Order by leaf
# ------------------------------------------------------------------------------

set freed_nets {}
set links_before 0
set links_after  0
dict for {chain flops} $chains {
    set last [lindex $flops end]
    set body [lrange $flops 0 end-1]

    # Leaves in order of first appearance, each with its flops in chain order.
    set leaves {}
    foreach flop $body {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    dict for {leaf members} $leaves {
        lappend order {*}$members
    }
    lappend order $last

    for {set index 1} {$index < [llength $flops]} {incr index} {
        set clock_net  [[[lindex $flops $index] findITerm CLK] getNet]
        set before_net [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
        incr links_before [expr {$clock_net ne $before_net}]
        set clock_net  [[[lindex $order $index] findITerm CLK] getNet]
        set before_net [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]
        incr links_after [expr {$clock_net ne $before_net}]
    }

    # The first flop's scan input stays on the port's net.
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        set old_net [$scan_input getNet]
        if {$old_net ne $previous} {
            $scan_input disconnect
            $scan_input connect $previous
            lappend freed_nets [$old_net getName]
        }
        set previous [[$flop findITerm QN] getNet]
    }
    dict set chains $chain $order
}

# Buffers that fed only a scan input are left without loads. The nets go by
# name, since one sweep can remove a net that is listed later.
set removed 0
foreach name [lsort -unique $freed_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [expr {[$iterm getIoType] eq "INPUT"}]
        }
        set driver [scan_net_driver $net]
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}

utl::info FLW 971 "Scan links across clock leaves: $links_before before, $links_after after; $removed buffers freed."

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $stream "chain\tposition\tinstance"
dict for {chain flops} $chains {
    set position 0
    foreach flop $flops {
        puts $stream "$chain\t$position\t[$flop getName]"
        incr position
    }
}
close $stream
