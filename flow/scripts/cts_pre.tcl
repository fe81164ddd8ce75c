# ==============================================================================
# cts_pre.tcl : clock wire estimate and memories off the tree
# ==============================================================================

# The platform estimates clock wires at about 51 ohm/um, while the tree is
# routed from M4 up. M5 is the middle of that range.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Memory clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the memories on a branch of their own and clock
# them far ahead of their registers. Their clock pins are taken off here and
# hung on the register tree by cts_post.tcl, at a lead sized for hold.
if {![info exists ::env(POST_CTS_TCL)] || [file tail $::env(POST_CTS_TCL)] ne "cts_post.tcl"} {
    utl::error FLW 959 "POST_CTS_TCL must name cts_post.tcl, or the memory clocks stay open."
}

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 960 "Memory [$inst getName] has no clock pin on a net."
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 961 "Took [llength $::memory_clock_pins] memory clock pins off the clock nets."
