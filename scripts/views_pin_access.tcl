# ==============================================================================
# views_pin_access.tcl : chip-level routing trial of the abstract's pins
# ==============================================================================

proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {ACCESS_LEF ACCESS_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![file readable $::env(ACCESS_LEF)]} {
    stop "ACCESS_LEF names $::env(ACCESS_LEF), which can't be read"
}
file mkdir $::env(ACCESS_DIR)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ACCESS_LEF)

set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster tororo_cpt]
if {$master eq "NULL"} {
    stop "$::env(ACCESS_LEF) holds no macro tororo_cpt"
}

# ------------------------------------------------------------------------------
# Trial top
# ------------------------------------------------------------------------------

# The margin is a whole number of steps of every track pitch (M2's 0.27 um
# row of tracks included), so the block's pins stay on the top's tracks.
set units  [$tech getDbUnitsPerMicron]
set margin [expr {round(8.64 * $units)}]

set chip  [odb::dbChip_create $db $tech pin_access_top]
set block [odb::dbBlock_create $chip pin_access_top]
$block setDieArea [odb::new_Rect 0 0 \
    [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set die [$block getDieArea]

set macro [odb::dbInst_create $block $master u_block]
$macro setLocation $margin $margin
$macro setPlacementStatus FIRM

source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Top pins
# ------------------------------------------------------------------------------

# Each signal pin of the block gets a top pin of the same size on the same layer,
# on the die edge that faces it. The top pin is moved along the edge by shift,
# a whole number of tracks of every pin layer, so that each route must turn
# in the margin before it reaches the block.
set shift [expr {round(0.96 * $units)}]
set nets 0
foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set net  [odb::dbNet_create $block $name]
    $iterm connect $net

    set pin   [$iterm getBBox]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set x1 [$pin xMin]
    set y1 [$pin yMin]
    set x2 [$pin xMax]
    set y2 [$pin yMax]
    if {$x1 == $margin} {
        set x2 [expr {$x2 - $x1}]
        set x1 0
        incr y1 $shift
        incr y2 $shift
    } elseif {$x2 == [$die xMax] - $margin} {
        set x1 [expr {[$die xMax] - ($x2 - $x1)}]
        set x2 [$die xMax]
        incr y1 $shift
        incr y2 $shift
    } elseif {$y1 == $margin} {
        set y2 [expr {$y2 - $y1}]
        set y1 0
        incr x1 $shift
        incr x2 $shift
    } elseif {$y2 == [$die yMax] - $margin} {
        set y1 [expr {[$die yMax] - ($y2 - $y1)}]
        set y2 [$die yMax]
        incr x1 $shift
        incr x2 $shift
    } else {
        stop "pin $name does not lie on the block's edge"
    }

    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr nets
}
puts "Trial top: [format %.3f [expr {[$die dx] / double($units)}]] x\
    [format %.3f [expr {[$die dy] / double($units)}]] um, $nets nets"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(ACCESS_THREADS)] ? $::env(ACCESS_THREADS) : 4}]
set_routing_layers -signal M2-M7

set failures {}
set start [clock milliseconds]
if {[catch {global_route -guide_file $::env(ACCESS_DIR)/route.guide -verbose} message]} {
    lappend failures "global route: $message"
}
if {[llength $failures] == 0 &&
    [catch {detailed_route -output_drc $::env(ACCESS_DIR)/route_drc.rpt -verbose 1} message]} {
    lappend failures "detailed route: $message"
}
puts [format "Routing took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ------------------------------------------------------------------------------
# Pins reached and wire in obstructions
# ------------------------------------------------------------------------------

# Metal of each wire and via, as layer and box
proc wire_pieces {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set pieces {}
    set shape [odb::dbShape]
    set walk  [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            foreach box [[$shape getTechVia] getBoxes] {
                lappend pieces [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            lappend pieces [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $pieces
}

proc corners {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc touches {pieces layer x1 y1 x2 y2} {
    foreach piece $pieces {
        lassign $piece piece_layer a1 b1 a2 b2
        if {$piece_layer eq $layer && $a1 < $x2 && $x1 < $a2 && $b1 < $y2 && $y1 < $b2} {
            return 1
        }
    }
    return 0
}

# Obstructions of the block in top coordinates
set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
        lappend obstructions [list [[$box getTechLayer] getName] \
            [expr {$margin + [$box xMin]}] [expr {$margin + [$box yMin]}] \
            [expr {$margin + [$box xMax]}] [expr {$margin + [$box yMax]}]]
    }
}

# A pin is reached where metal of its net on the pin's layer overlaps the pin.
# The obstruction forbids chip metal inside it, the block's own pins included,
# even where the router takes a pin on the edge as open.
set routed     0
set unreached  {}
set obstructed {}
foreach net [$block getNets] {
    set pieces [wire_pieces $net]
    set bterm  [lindex [$net getBTerms] 0]
    set iterm  [lindex [$net getITerms] 0]
    set layer  [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set block_pin [touches $pieces $layer {*}[corners [$iterm getBBox]]]
    set top_pin   [touches $pieces $layer {*}[corners [$bterm getBBox]]]
    if {!$block_pin} {
        lappend unreached [$net getName]
    }
    if {$block_pin && $top_pin} {
        incr routed
    }
    foreach obstruction $obstructions {
        if {[touches $pieces {*}$obstruction]} {
            lappend obstructed [$net getName]
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set report $::env(ACCESS_DIR)/check_drc.rpt
file delete $report
if {[catch {drt::check_drc -output_file $report} message]} {
    lappend failures "design rule check: $message"
}
set violations 0
if {[file readable $report]} {
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
        }
    }
    close $stream
} else {
    lappend failures "the design rule check wrote no report"
}

# The report and the markers stored in the design must agree.
set category [$block findMarkerCategory DRC]
set markers  [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$markers != $violations} {
    lappend failures "the report lists $violations violations, the design holds $markers markers"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts [format "%-26s %s" "Abstract" $::env(ACCESS_LEF)]
puts [format "%-26s %d" "Nets" $nets]
puts [format "%-26s %d" "Nets routed to both pins" $routed]
puts [format "%-26s %d" "Block pins not reached" [llength $unreached]]
puts [format "%-26s %d" "Nets in obstructions" [llength $obstructed]]
puts [format "%-26s %d" "DRC violations" $violations]
foreach name [lrange $unreached 0 9] {
    puts "Not reached: $name"
}
foreach name [lrange $obstructed 0 9] {
    puts "In an obstruction: $name"
}
foreach failure $failures {
    puts "Failed: $failure"
}

if {[llength $failures] > 0 || $routed != $nets || [llength $unreached] > 0 ||
    [llength $obstructed] > 0 || $violations > 0} {
    puts "PIN ACCESS FAIL"
    exit 1
}
puts "PIN ACCESS PASS"
