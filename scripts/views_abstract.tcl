# ==============================================================================
# views_abstract.tcl : abstract LEF of the routed block
# ==============================================================================

proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {VIEWS_DEF VIEWS_LEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![file readable $::env(VIEWS_DEF)]} {
    stop "VIEWS_DEF names $::env(VIEWS_DEF), which can't be read"
}

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}

read_def $::env(VIEWS_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
    set text [format "%.3f" [expr {$value / double($::units)}]]
    return [regsub {\.?0+$} $text ""]
}

proc overlaps {box x1 y1 x2 y2} {
    lassign $box a1 b1 a2 b2
    return [expr {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2}]
}

# ------------------------------------------------------------------------------
# Pin keep-outs
# ------------------------------------------------------------------------------

# Each signal pin is cut out of the obstruction on its own layer. The cut is the
# pin grown by the layer's minimum spacing, and it runs out to the nearest edge
# of the outline, so that a chip wire on the pin's track reaches the pin from
# outside the block. The block's own wires on the neighbouring tracks lie
# against the cut, so a wider cut would uncover them.
set keepouts [dict create]
set depth    0

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer   [$box getTechLayer]
            set spacing [$layer getSpacing]
            set x1 [expr {max([$box xMin] - $spacing, [$die xMin])}]
            set y1 [expr {max([$box yMin] - $spacing, [$die yMin])}]
            set x2 [expr {min([$box xMax] + $spacing, [$die xMax])}]
            set y2 [expr {min([$box yMax] + $spacing, [$die yMax])}]

            set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}] \
                           [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}]]
            set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
            switch $edge {
                0 { set x1 [$die xMin] }
                1 { set x2 [$die xMax] }
                2 { set y1 [$die yMin] }
                3 { set y2 [$die yMax] }
            }
            set length [expr {$edge < 2 ? $x2 - $x1 : $y2 - $y1}]
            set depth  [expr {max($depth, $length)}]
            dict lappend keepouts [$layer getName] [list $x1 $y1 $x2 $y2 $net]
        }
    }
}

if {[dict size $keepouts] == 0} {
    stop "the layout has no signal pins"
}
set band $depth
dict for {layer cuts} $keepouts {
    puts [format "Pin keep-outs on %s: %d" $layer [llength $cuts]]
    set wide_spacing [[[ord::get_db_tech] findLayer $layer] getSpacing [$die dx] [$die dy]]
    set band [expr {max($band, $depth + $wide_spacing)}]
}

# ------------------------------------------------------------------------------
# Blockages under and beside the keep-outs
# ------------------------------------------------------------------------------

# Every keep-out, grown by the wide spacing, lies within the band along the
# edges. Only objects that reach into the band are compared one by one.
proc near_edge {x1 y1 x2 y2} {
    global die band
    return [expr {$x1 < [$die xMin] + $band || $x2 > [$die xMax] - $band ||
                  $y1 < [$die yMin] + $band || $y2 > [$die yMax] - $band}]
}

# The pin layers' obstruction is written with the layer's minimum width as its
# design rule width, so that a chip wire in a keep-out keeps the minimum spacing
# from it and not that of a wide shape. That holds only while every shape of
# another net within the wide spacing of a keep-out is itself of minimum width.
# A shape may lie in a keep-out only if it belongs to the pin's own net.
set uncovered {}
set too_wide  {}
proc check_shape {what net layer x1 y1 x2 y2} {
    if {![dict exists $::keepouts $layer] || ![near_edge $x1 $y1 $x2 $y2]} {
        return
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set reach [$tech_layer getSpacing [$::die dx] [$::die dy]]
    set wide  [expr {min($x2 - $x1, $y2 - $y1) > [$tech_layer getWidth]}]
    set where "$what on $layer at [microns $x1] [microns $y1] [microns $x2] [microns $y2]"
    foreach cut [dict get $::keepouts $layer] {
        lassign $cut a1 b1 a2 b2 owner
        if {$net eq $owner} {
            continue
        }
        if {[overlaps [list $a1 $b1 $a2 $b2] $x1 $y1 $x2 $y2]} {
            lappend ::uncovered "$where, in the keep-out of [$owner getName]"
        } elseif {$wide && [overlaps [list [expr {$a1 - $reach}] [expr {$b1 - $reach}] \
                                           [expr {$a2 + $reach}] [expr {$b2 + $reach}]] $x1 $y1 $x2 $y2]} {
            lappend ::too_wide "$where, beside the keep-out of [$owner getName]"
        }
    }
}

# A via counts with the metal of each of its layers.
proc check_via {what net via origin} {
    lassign $origin x y
    foreach box [$via getBoxes] {
        check_shape $what $net [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach layer [dict keys $keepouts] {
        check_shape "instance [$inst getName]" "" $layer \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set bounds [$wire getBBox]
    if {![near_edge [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
        continue
    }
    $walk begin $wire
    while {[$walk next $shape]} {
        if {![$shape isVia]} {
            check_shape "wire of [$net getName]" $net [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        } elseif {[$shape getTechVia] ne "NULL"} {
            check_via "via of [$net getName]" $net [$shape getTechVia] [$shape getViaXY]
        } else {
            check_via "via of [$net getName]" $net [$shape getVia] [$shape getViaXY]
        }
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                check_shape "supply of [$net getName]" $net [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            } elseif {[$sbox getTechVia] ne "NULL"} {
                check_via "supply via of [$net getName]" $net [$sbox getTechVia] [$sbox getViaXY]
            } else {
                check_via "supply via of [$net getName]" $net [$sbox getBlockVia] [$sbox getViaXY]
            }
        }
    }
}

foreach line [lrange [concat $uncovered $too_wide] 0 19] {
    puts "Blockage: $line"
}
if {[llength $uncovered] > 0} {
    stop "[llength $uncovered] shapes of the block would lie in pin keep-outs"
}
if {[llength $too_wide] > 0} {
    stop "[llength $too_wide] shapes beside pin keep-outs are wider than the design rule width"
}
puts "No shape of another net lies in a pin keep-out, and every one beside them is of minimum width."

# ------------------------------------------------------------------------------
# Obstruction of each pin layer
# ------------------------------------------------------------------------------

# The outline less the keep-outs, cut into rectangles by horizontal slabs at
# every keep-out edge. A rectangle that runs on unchanged into the next slab is
# extended, so that the obstruction stays short.
proc obstruction_rectangles {cuts} {
    global die
    set levels [list [$die yMin] [$die yMax]]
    foreach cut $cuts {
        lappend levels [lindex $cut 1] [lindex $cut 3]
    }
    set levels [lsort -integer -unique $levels]

    set done {}
    set open [dict create]
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set blocked {}
        foreach cut $cuts {
            lassign $cut x1 y1 x2 y2
            if {$y1 < $top && $bottom < $y2} {
                lappend blocked [list $x1 $x2]
            }
        }
        set spans {}
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span x1 x2
            if {$x1 > $x} {
                lappend spans [list $x $x1]
            }
            set x [expr {max($x, $x2)}]
        }
        if {$x < [$die xMax]} {
            lappend spans [list $x [$die xMax]]
        }

        set next [dict create]
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
                dict unset open $span
            } else {
                dict set next $span $bottom
            }
        }
        dict for {span start} $open {
            lappend done [list [lindex $span 0] $start [lindex $span 1] $bottom]
        }
        set open $next
    }
    dict for {span start} $open {
        lappend done [list [lindex $span 0] $start [lindex $span 1] [$die yMax]]
    }
    return $done
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The writer blocks every layer that the block uses over the whole outline.
# That obstruction is then replaced on each pin layer by the outline less the
# keep-outs.
file mkdir [file dirname $::env(VIEWS_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

set stream [open $::env(VIEWS_LEF)]
set text [read $stream]
close $stream
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text range]} {
    stop "the abstract has no obstruction"
}
set before [string range $text {*}$range]

set outline [format "     RECT  0 0 %s %s ;\n" [microns [$die xMax]] [microns [$die yMax]]]
set after $before
dict for {layer cuts} $keepouts {
    set pattern "\n    LAYER $layer ;\n$outline"
    if {[string first $pattern $after] < 0} {
        stop "the abstract does not obstruct the pin layer $layer over the outline"
    }
    set rectangles [obstruction_rectangles $cuts]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set lines "\n    LAYER $layer DESIGNRULEWIDTH $width ;\n"
    foreach rectangle $rectangles {
        lassign $rectangle x1 y1 x2 y2
        append lines "     RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;\n"
    }
    set after [string map [list $pattern $lines] $after]
    puts [format "Obstruction of %s: %d rectangles" $layer [llength $rectangles]]
}

# The supply straps are the block's only M9 metal and are pins, so M9 is taken
# out of the obstruction. Otherwise the chip's M9 mesh, which must run over the
# block on the straps, would be cut where it meets them.
set without_top [regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $after "\n"]
if {$without_top eq $after} {
    stop "the abstract has no M9 obstruction"
}

set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream [string replace $text {*}$range $without_top]
close $stream
puts "Wrote the abstract to $::env(VIEWS_LEF)"
