# ==============================================================================
# check_views.tcl : read the block's Liberty views in the timer
# ==============================================================================

proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {VIEWS_LIBERTY VIEWS_CELL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

foreach {view file} $::env(VIEWS_LIBERTY) {
    if {![file readable $file]} {
        stop "$view view $file can't be read"
    }
    set before [get_libs -quiet *]
    if {[catch {read_liberty $file} message]} {
        stop "$view view $file: $message"
    }
    set added {}
    foreach library [get_libs -quiet *] {
        if {$library ni $before} {
            lappend added $library
        }
    }
    if {[llength $added] != 1} {
        stop "$view view $file gave [llength $added] libraries"
    }
    set library [lindex $added 0]
    set cell [$library find_liberty_cell $::env(VIEWS_CELL)]
    if {$cell eq "NULL" || $cell eq ""} {
        stop "$view view $file has no cell $::env(VIEWS_CELL)"
    }
    # Read back by check_views.py, one line a pin bit
    puts "LIBRARY $view [get_name $library]"

    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                puts "PIN $view [get_name $member] [get_property $member direction]"
            }
            $members finish
        } else {
            puts "PIN $view [get_name $port] [get_property $port direction]"
        }
    }
    $ports finish
}
