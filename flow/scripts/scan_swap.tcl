# ==============================================================================
# scan_swap.tcl : plain flops to their scan twins
# ==============================================================================

# Runs before the core is sized, so that the outline counts the scan flops.
# The masters differ in pins, so each flop is rebuilt under its own name.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 920 "Port scan_en has no net."
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
foreach flop $flops {
    regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$flop getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 921 "No scan twin for [[$flop getMaster] getName]."
    }

    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Until the chains are stitched each flop shifts its own output, which adds
    # no cell and keeps SI off the tie cells.
    set shift_net [dict get $nets QN]
    if {$shift_net eq "NULL"} {
        set shift_net [dict get $nets D]
    }
    [$scan_flop findITerm SI] connect $shift_net
    incr swapped
}

utl::info FLW 922 "Replaced $swapped flops by scan flops."
