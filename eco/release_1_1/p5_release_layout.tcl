# ==============================================================================
# p5_release_layout.tcl : P5 netlist change on the released layout
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc
set_thread_count $::env(NUM_CORES)

set db    [ord::get_db]
set block [ord::get_db_block]

proc fail {message} {
    puts "ECO-FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Objects of the change
# ------------------------------------------------------------------------------

# The merge writes the tracked flag of the state word from the flag that it
# read. The scan flops have QN alone, so the read flag and the descriptor's
# valid bit both arrive inverted.
set write_flop   [$block findInst {u_kalman.state_write_word[240]$_DFFE_PP_}]
set tracked_flop [$block findInst {u_kalman.state_data[240]$_DFF_P_}]
set valid_flop   [$block findInst {u_control.desc_wr_data[49]$_DFF_P_}]
foreach inst [list $write_flop $tracked_flop $valid_flop] name {write tracked valid} {
    if {$inst eq "NULL"} {
        fail "the $name flop is not in the layout"
    }
}
set tracked_net [[$tracked_flop findITerm QN] getNet]
set valid_net   [[$valid_flop findITerm QN] getNet]

proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

# Combinational fan-in cone of the write flop's D pin
set cone {}
set frontier [list [[$write_flop findITerm D] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $cone [$inst getName]]} {
            continue
        }
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend frontier [$input getNet]
            }
        }
    }
}

# Loads of the read flag inside the cone
set cone_loads {}
foreach iterm [$tracked_net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $cone [[$iterm getInst] getName]]} {
        lappend cone_loads $iterm
    }
}
if {[llength $cone_loads] == 0} {
    fail "the read tracked flag does not reach the write flop"
}

# Every register that the cone loads reach must be the write flop alone, or the
# change would reach another register.
set reached {}
set frontier {}
foreach iterm $cone_loads {
    lappend frontier [$iterm getInst]
}
set seen {}
while {[llength $frontier]} {
    set inst [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$inst getName]]} {
        continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[is_logic $next]} {
                lappend frontier $next
            } else {
                dict set reached [$next getName]/[[$load getMTerm] getName] 1
            }
        }
    }
}
if {[dict keys $reached] ne [list "[$write_flop getName]/D"]} {
    fail "the cone loads reach [dict keys $reached]"
}

puts "ECO cone: [dict size $cone] cells, read flag [$tracked_net getName] at\
      [llength $cone_loads] pins, valid bit [$valid_net getName]"

# ------------------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------------------

# Inverted merged flag = inverted read flag OR inverted valid bit
set gate_master [$db findMaster OR2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $gate_master eco1_p5_tracked]
set merged_net [odb::dbNet_create $block eco1_p5_tracked_n]
$merged_net setSigType SIGNAL

foreach iterm $cone_loads {
    puts "ECO move [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$merged_net getName]"
    $iterm disconnect
    $iterm connect $merged_net
}
[$gate findITerm A] connect $tracked_net
[$gate findITerm B] connect $valid_net
[$gate findITerm Y] connect $merged_net

# ------------------------------------------------------------------------------
# Placement in free sites
# ------------------------------------------------------------------------------

# Target point: the mean of the pins of the gate's three nets
set sum_x 0
set sum_y 0
set pins 0
foreach net [list $tracked_net $valid_net $merged_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
    }
}
set target_x [expr {$sum_x / $pins}]
set target_y [expr {$sum_y / $pins}]

# The released layout is filled, so free sites are those of filler and decap
# cells. The gate takes the nearest run of adjacent fill cells in one row that
# is wide enough, and the rest of the run is filled again afterwards.
set gate_width [$gate_master getWidth]
set rows {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]
        && ![string match DECAP* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

set best {}
set best_distance 1e30
dict for {row_y fillers} $rows {
    set row_distance [expr {abs($row_y - $target_y)}]
    if {$row_distance > $best_distance} {
        continue
    }
    set fillers [lsort -integer -index 0 $fillers]
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fillers $first] start end
        set last $first
        while {$end - $start < $gate_width && $last + 1 < $count
               && [lindex $fillers [expr {$last + 1}] 0] == $end} {
            incr last
            set end [lindex $fillers $last 1]
        }
        if {$end - $start < $gate_width} {
            continue
        }
        set distance [expr {abs($start + $gate_width / 2 - $target_x) + $row_distance}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_y $start [lrange $fillers $first $last]]
        }
    }
}
if {$best eq {}} {
    fail "no run of fill cells takes the gate"
}
lassign $best row_y start run

# Orientation of the row
set orient R0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && [$box xMin] <= $start && [$box xMax] >= $start + $gate_width} {
        set orient [$row getOrient]
    }
}

set removed {}
foreach filler $run {
    set inst [lindex $filler 2]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
$gate setOrient $orient
$gate setLocation $start $row_y
$gate setPlacementStatus PLACED
puts "ECO place [$gate getName] at [expr {$start / 1000.0}] [expr {$row_y / 1000.0}] um $orient,\
      [expr {$best_distance / 1000.0}] um from the target, in place of $removed"

# Supply pins as in the released flow
global_connect

# ------------------------------------------------------------------------------
# Incremental routing of the touched nets
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -start_incremental
foreach net [list $tracked_net $valid_net $merged_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The change needs timing repair only if a path through the gate misses the
# flow's margins on global-route parasitics. None is expected, because the
# merged flag feeds a write-data register that the released layout times with
# hundreds of ps to spare, so the stage stops rather than repairing blindly.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_checks -through [$gate getName]/Y -path_delay max -format full_clock_expanded -digits 1
report_checks -through [$gate getName]/Y -path_delay min -digits 1

set gate_pin [get_pins [$gate getName]/Y]
set setup_slack [get_property $gate_pin slack_max]
set hold_slack [get_property $gate_pin slack_min]
puts "ECO slack through [$gate getName]: setup $setup_slack ps, hold $hold_slack ps"
if {$setup_slack < $::env(SETUP_SLACK_MARGIN) || $hold_slack < $::env(HOLD_SLACK_MARGIN)} {
    fail "a path through the new gate misses the flow's margins"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
               -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
               -top_routing_layer $::env(MAX_ROUTING_LAYER) \
               -verbose 1

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

# Only the sites left over beside the gate are empty.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {[check_antennas]} {
    fail "antenna violations after the ECO route"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
