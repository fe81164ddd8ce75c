# ==============================================================================
# layout_picture.tcl : PNG of a placed or routed layout
# ==============================================================================

# openroad -exit scripts/layout_picture.tcl with LAYOUT_DEF and LAYOUT_PNG set
# and QT_QPA_PLATFORM=offscreen. LAYOUT_AREA ("x0 y0 x1 y1" in um) draws a
# window of the die instead, with the routing hidden, and LAYOUT_MARK names
# instances whose cells and nets are highlighted.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeram_256x64.lef

read_def $::env(LAYOUT_DEF)

# About 1,200 pixels over the height drawn
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set area {}
if {[info exists ::env(LAYOUT_AREA)]} {
    set area $::env(LAYOUT_AREA)
    set die_height [expr {[lindex $area 3] - [lindex $area 1]}]
}
set resolution [format %.4f [expr {$die_height / 1200.0}]]

# The supply nets are hidden, since the M8 and M9 mesh would cover the cells.
# The window is opened offscreen only to draw, so no display is needed.
set view {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::fit
}
if {[llength $area]} {
    append view "\ngui::set_display_controls \"Nets/Signal\" visible false"
    append view "\ngui::set_display_controls \"Nets/Clock\" visible false"
}
if {[info exists ::env(LAYOUT_MARK)]} {
    foreach name $::env(LAYOUT_MARK) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            puts "No instance $name to mark."
            exit 1
        }
        append view "\nselect -type Inst -name {$name} -highlight 0"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                append view "\nselect -type Net -name {[$net getName]} -highlight 1"
            }
        }
    }
}
if {[llength $area]} {
    append view "\nsave_image -resolution $resolution -area {$area} $::env(LAYOUT_PNG)"
} else {
    append view "\nsave_image -resolution $resolution $::env(LAYOUT_PNG)"
}

gui::show $view false

if {![file exists $::env(LAYOUT_PNG)]} {
    puts "No picture was written to $::env(LAYOUT_PNG)."
    exit 1
}
