# ==============================================================================
# floorplan.tcl : memory columns, halos and pin-edge channels
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]

set site_width  [[lindex [$block getRows] 0] getSpacing]

# The memories' M4 pins sit on the M4 track grid when a macro's y is a multiple
# of the track pitch.
set m4_pitch [[[$block getTech] findLayer M4] getPitchY]

set pin_halo  [expr {round($::env(MEMORY_PIN_HALO) * $dbu)}]
set side_halo [expr {round($::env(MEMORY_SIDE_HALO) * $dbu)}]
set channel   [expr {round($::env(PIN_CHANNEL_WIDTH) * $dbu)}]

# ------------------------------------------------------------------------------
# Find the memories
# ------------------------------------------------------------------------------

proc find_memory {master_name instance_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [string match "*${instance_name}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one $master_name for $instance_name, found [llength $found]."
    }
    return [lindex $found 0]
}

set state_ram [find_memory fakeram7_256x256 u_state_ram]
set fwd_ram0  [find_memory fakeram7_256x256 u_fwd_ram0]
set fwd_ram1  [find_memory fakeram7_256x256 u_fwd_ram1]
set fwd_ram2  [find_memory fakeram7_256x256 u_fwd_ram2]
set coef_ram  [find_memory fakeram_256x64   u_coef_ram]

set big_width   [[$state_ram getMaster] getWidth]
set big_height  [[$state_ram getMaster] getHeight]
set coef_width  [[$coef_ram getMaster] getWidth]
set coef_height [[$coef_ram getMaster] getHeight]

# ------------------------------------------------------------------------------
# Column and band sizes
# ------------------------------------------------------------------------------

# Each column holds two memories under the north edge. What stays below them is
# the south band of the rotator and the coefficient memory. The upper memory's
# lowest pin lies 48 nm above its edge, so the router needs a gap below it to
# reach that pin clear of the lower memory's obstruction.
set stack_gap     [expr {round($::env(MEMORY_STACK_GAP) * $dbu)}]
set upper_y       [expr {$core_top - $big_height}]
set upper_y       [expr {$upper_y - ($upper_y % $m4_pitch)}]
set column_bottom [expr {$upper_y - $stack_gap - $big_height}]
set column_bottom [expr {$column_bottom - ($column_bottom % $m4_pitch)}]
set band_height   [expr {$column_bottom - $side_halo - $core_bottom}]
set centre_width  [expr {$core_right - $core_left - 2 * ($big_width + $pin_halo + $channel)}]

if {$band_height < 20 * $dbu} {
    utl::error FLW 902 "South band of [expr {$band_height / double($dbu)}] um is too low for the stream pins."
}
if {$centre_width < 40 * $dbu} {
    utl::error FLW 903 "Central region of [expr {$centre_width / double($dbu)}] um is too narrow."
}

utl::info FLW 910 [format "Core %.2f x %.2f um, south band %.2f um, central region %.2f um." \
    [expr {($core_right - $core_left) / double($dbu)}] \
    [expr {($core_top - $core_bottom) / double($dbu)}] \
    [expr {$band_height / double($dbu)}] \
    [expr {$centre_width / double($dbu)}]]

# ------------------------------------------------------------------------------
# Memory placement
# ------------------------------------------------------------------------------

# The kit's memories have every signal pin on the left edge in R0. The west
# column is mirrored (MY) so that both columns face the central region.
proc place_memory {inst x y orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set east_x [expr {$core_right - $big_width}]
set east_x [expr {$east_x - (($east_x - $core_left) % $site_width)}]

place_memory $fwd_ram0  $core_left $upper_y       MY
place_memory $fwd_ram1  $core_left $column_bottom MY
place_memory $state_ram $east_x    $upper_y       R0
place_memory $fwd_ram2  $east_x    $column_bottom R0

# The coefficient memory stands on the south edge east of centre, with its pins
# facing west to the coefficient generator and the rotator lanes.
set coef_x [expr {($core_left + $core_right) / 2 + 12 * $dbu}]
set coef_x [expr {$coef_x - (($coef_x - $core_left) % $site_width)}]
set coef_y [expr {$core_bottom - ($core_bottom % $m4_pitch)}]
if {$coef_y < $core_bottom} {
    set coef_y [expr {$coef_y + $m4_pitch}]
}
place_memory $coef_ram $coef_x $coef_y R0

# Where the band is lower than the coefficient memory, the memory reaches into
# the central region and must stay clear of the east column's channel.
set coef_reach [expr {$coef_x + $coef_width + $pin_halo}]
if {$coef_y + $coef_height + $side_halo > $column_bottom
    && $coef_reach > $east_x - $pin_halo - $channel} {
    utl::error FLW 904 "The coefficient memory runs into the east column."
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

# Sides are given as in R0 (left, bottom, right, top) and turn with the macro,
# so the wide side is the pin edge for every memory.
set halo [list $::env(MEMORY_PIN_HALO) $::env(MEMORY_SIDE_HALO) \
               $::env(MEMORY_SIDE_HALO) $::env(MEMORY_SIDE_HALO)]
foreach inst [list $state_ram $fwd_ram0 $fwd_ram1 $fwd_ram2 $coef_ram] {
    set_macro_halo -macro_name [$inst getName] -halo $halo
}

# ------------------------------------------------------------------------------
# Pin-edge channels
# ------------------------------------------------------------------------------

# Global placement keeps out of these strips, so that legalization and repair
# find room there for the interface registers and hold buffers.
proc add_channel {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
    $blockage setSoft
}

set west_edge [expr {$core_left + $big_width + $pin_halo}]
add_channel $west_edge $column_bottom [expr {$west_edge + $channel}] $core_top

set east_edge [expr {$east_x - $pin_halo}]
add_channel [expr {$east_edge - $channel}] $column_bottom $east_edge $core_top

set coef_edge [expr {$coef_x - $pin_halo}]
add_channel [expr {$coef_edge - $channel}] $coef_y $coef_edge [expr {$coef_y + $coef_height}]
