# ==============================================================================
# outline.tcl : core and die from the scan netlist's area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The outline is a multiple of 2.16 um in height, which is a whole number of
# rows (0.27 um) and of M4 tracks (0.048 um), so macros that touch the top and
# bottom edges keep their pins on track. The width is a whole number of sites.
set site_width  0.054
set height_step 2.16
set margin      $::env(CORE_MARGIN)

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set width  $::env(CORE_WIDTH)
    set height $::env(CORE_HEIGHT)
    utl::info FLW 940 "Core fixed at $width x $height um."
} else {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    # Cells and macros fill the target share of the core, 4 wide to 5 high.
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_TARGET_UTILIZATION) / 100.0)}]
    set width     [expr {sqrt($core_area * 4.0 / 5.0)}]
    set height    [expr {$width * 5.0 / 4.0}]
    set width     [expr {round($width / $site_width) * $site_width}]
    set height    [expr {round($height / $height_step) * $height_step}]

    utl::info FLW 941 [format "Cells %.0f um2, macros %.0f um2, core %.3f x %.3f um." \
        $cell_area $macro_area $width $height]
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
