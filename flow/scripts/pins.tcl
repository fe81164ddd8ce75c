# ==============================================================================
# pins.tcl : pin sides and ranges by interface
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Edges from the memory columns
# ------------------------------------------------------------------------------

set column_bottom [$core yMax]
set centre_left   [$core xMin]
set centre_right  [$core xMax]
set core_middle   [expr {([$core xMin] + [$core xMax]) / 2}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set box [$inst getBBox]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
    if {[$box xMax] < $core_middle} {
        set centre_left [expr {max($centre_left, [$box xMax])}]
    } else {
        set centre_right [expr {min($centre_right, [$box xMin])}]
    }
}

# West and east pins stay in the south band, below the columns' halo.
set band_bottom [microns [$core yMin]]
set band_top    [expr {[microns $column_bottom] - $::env(MEMORY_SIDE_HALO)}]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# North pins stay over the central region, clear of the pin-edge halos.
set north_left  [expr {[microns $centre_left] + $::env(MEMORY_PIN_HALO)}]
set north_right [expr {[microns $centre_right] - $::env(MEMORY_PIN_HALO)}]
set north_clock [microns $core_middle]

utl::info FLW 930 [format "South band pins %.2f to %.2f um, north pins %.2f to %.2f um." \
    $band_bottom $band_top $north_left $north_right]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# Pilot input, west, upper half of the band next to the pilot phase estimator
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_middle $band_top] \
    -pin_names [get_ports {pilot_*}]

# Data input from the slot buffer, west, lower half of the band
set_io_pin_constraint -region [format "left:%.3f-%.3f" $band_bottom $band_middle] \
    -pin_names [get_ports {slot_*}]

# Data output to the combiner, east
set_io_pin_constraint -region [format "right:%.3f-%.3f" $band_bottom $band_top] \
    -pin_names [get_ports {comb_*}]

# Core clock, north centre
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$north_clock - 1.0}] [expr {$north_clock + 1.0}]] \
    -pin_names [get_ports clk]

# Register ring, strobe and resets, north, west of the clock
set_io_pin_constraint -region [format "top:%.3f-%.3f" $north_left [expr {$north_clock - 2.0}]] \
    -pin_names [get_ports {ring_* symbol_strobe rst_n}]

# Scan, north, east of the clock
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$north_clock + 2.0}] $north_right] \
    -pin_names [get_ports {scan_*}]
