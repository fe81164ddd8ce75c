# ==============================================================================
# clock_report.tcl : clock trees of the routed layout
# ==============================================================================

# One corner and one mode a session, as sign-off times them:
#   CLOCK_DEF=... CLOCK_SPEF=... CLOCK_SDC=... CLOCK_CORNER=slow|typical|fast openroad -exit scripts/clock_report.tcl
# Exits with 1 where a clock-tree pin is over the SDC's clock-path slew limit,
# and with 2 where the layout can't be timed.

proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC CLOCK_CORNER FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow typical fast}} {
    stop "CLOCK_CORNER is $corner, not slow, typical or fast"
}
foreach name {CLOCK_DEF CLOCK_SPEF CLOCK_SDC} {
    if {![file readable $::env($name)]} {
        stop "$name names $::env($name), which can't be read"
    }
}
set mode [file rootname [file tail $::env(CLOCK_SDC)]]
regsub {^tororo_cpt_} $mode {} mode

# ------------------------------------------------------------------------------
# Kit views of the corner
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS typical TT fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}

# The releases are those that the layout flow reads.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib*]
        if {[llength $files] != 1} {
            stop "expected one $group $vt $process library of $release, found [llength $files]"
        }
        read_liberty [lindex $files 0]
    }
}
# The memories have one typical view, which every corner reads.
foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)

# Clock-path slew limits are taken as the SDC sets them.
set ::clock_slew_limit {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values {}
        foreach word $args {
            if {![string match -* $word]} {
                lappend values $word
            }
        }
        set limit [lindex $values 0]
        foreach clock [get_clocks {*}[lrange $values 1 end]] {
            dict set ::clock_slew_limit [get_name $clock] $limit
        }
    }
    sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[regexp {^ICG} $master]} {
        return gate
    }
    if {[regexp {^fakeram} $master]} {
        return memory
    }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master]} {
        return register
    }
    return logic
}

proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc cell_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"
            && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc register_clock {inst} {
    return [timing_pin [$inst findITerm CLK]]
}

# Every pin of a clock's tree from its source port, with the sinks where the
# tree ends: register and memory clock pins.
proc clock_network {clock} {
    set pins  {}
    set sinks {}
    set queue {}
    foreach source [get_property $clock sources] {
        set net [[[ord::get_db_block] findBTerm [get_name $source]] getNet]
        lappend queue {*}[net_loads $net]
    }
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst  [$iterm getInst]
        lappend pins [timing_pin $iterm]
        switch [cell_kind $inst] {
            buffer - inverter - gate {
                set output [cell_output $inst]
                if {$output ne ""} {
                    lappend pins [timing_pin $output]
                    lappend queue {*}[net_loads [$output getNet]]
                }
            }
            register - memory {
                lappend sinks $iterm
            }
        }
    }
    return [list $pins $sinks]
}

# Mean of the early and late rising arrival, or "" for a pin the clock misses.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($late) > 1e6} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register behind buffers and inverters from a pin, and the buffers passed on
# the way.
proc register_behind {iterm} {
    set buffers 0
    set hold_buffers 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            register {
                return [list $inst $buffers $hold_buffers]
            }
            buffer - inverter {
                incr buffers
                if {[string match hold* [$inst getName]]} {
                    incr hold_buffers
                }
                set iterm [cell_input $inst]
                if {$iterm eq ""} {
                    break
                }
            }
            default {
                break
            }
        }
    }
    return [list "" $buffers $hold_buffers]
}

# Registers ahead of a net, behind buffers and inverters.
proc registers_ahead {net} {
    set found {}
    set queue [list $net]
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set next {}
        foreach net $queue {
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                switch [cell_kind $inst] {
                    register {
                        lappend found $inst
                    }
                    buffer - inverter {
                        set output [cell_output $inst]
                        if {$output ne ""} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set queue $next
    }
    return $found
}

proc worst_hold {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

puts ""
puts "Clock trees, mode $mode, corner $corner (times in ps)"
set failures 0

# ------------------------------------------------------------------------------
# Skew and insertion delay
# ------------------------------------------------------------------------------

puts ""
set worst_slew_pin {}
puts [format "%-10s %8s %8s %9s %9s %9s %7s %10s %10s" clock sinks untimed "min" "mean" "max" skew "sink slew" "tree slew"]
set register_mean {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_network $clock] pins sinks
    dict set networks $name $pins
    set times {}
    set untimed 0
    set sink_slew 0.0
    foreach sink $sinks {
        set pin [timing_pin $sink]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $sink_slew} {
            set sink_slew $slew
        }
        if {[cell_kind [$sink getInst]] ne "register"} {
            continue
        }
        set time [arrival $pin]
        if {$time eq ""} {
            incr untimed
        } else {
            lappend times $time
        }
    }
    if {![llength $times]} {
        puts [format "%-10s %8d %8d" $name [llength $sinks] $untimed]
        continue
    }
    set worst_slew 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $worst_slew} {
            set worst_slew $slew
            dict set worst_slew_pin $name [get_full_name $pin]
        }
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set register_mean $name [mean $times]
    puts [format "%-10s %8d %8d %9.1f %9.1f %9.1f %7.1f %10.1f %10.1f" $name [llength $sinks] $untimed \
              $low [mean $times] $high [expr {$high - $low}] $sink_slew $worst_slew]
}
if {![dict size $register_mean]} {
    stop "no clock reaches a register"
}
dict for {name pin} $worst_slew_pin {
    puts "Worst tree slew of $name at $pin."
}

# ------------------------------------------------------------------------------
# Memory clock lead
# ------------------------------------------------------------------------------

# The lead is the mean arrival of the registers that drive a memory less the
# memory's own clock arrival. Hold is the worst slack at the memory's inputs
# and on its read data.
puts ""
puts [format "%-32s %9s %9s %8s %8s %10s %10s" memory clock lead buffers hold "input hold" "read hold"]
foreach memory [$block getInsts] {
    if {[cell_kind $memory] ne "memory"} {
        continue
    }
    set name [$memory getName]
    set clock_time [arrival [timing_pin [$memory findITerm clk]]]
    set inputs  {}
    set outputs {}
    set launch  {}
    set buffers 0
    set hold_buffers 0
    foreach iterm [$memory getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend outputs [timing_pin $iterm]
            continue
        }
        if {[[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        lappend inputs [timing_pin $iterm]
        lassign [register_behind $iterm] register path_buffers path_hold_buffers
        incr buffers $path_buffers
        incr hold_buffers $path_hold_buffers
        if {$register ne ""} {
            set time [arrival [register_clock $register]]
            if {$time ne ""} {
                lappend launch $time
            }
        }
    }
    set lead ""
    if {$clock_time ne "" && [llength $launch]} {
        set lead [expr {[mean $launch] - $clock_time}]
    }
    puts [format "%-32s %9s %9s %8d %8d %10s %10s" $name [figure $clock_time] [figure $lead] \
              $buffers $hold_buffers [figure [worst_hold $inputs]] [figure [worst_hold $outputs]]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers that take an input port or drive an output port, behind buffers
# and inverters, against the mean arrival of their clock's registers. The clock
# ports and the static scan controls, which reach every register, are left out.
set skipped {scan_en scan_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_name $source]
    }
}
set port_registers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getName] in $skipped || $net eq "NULL"} {
        continue
    }
    set registers {}
    if {[$port getIoType] eq "INPUT"} {
        set registers [registers_ahead $net]
    } elseif {[set driver [net_driver $net]] ne ""} {
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            register {
                set registers [list $inst]
            }
            buffer - inverter {
                set registers [list [lindex [register_behind [cell_input $inst]] 0]]
            }
        }
    }
    foreach register $registers {
        if {$register ne ""} {
            dict set port_registers [$register getName] [register_clock $register]
        }
    }
}

puts ""
puts [format "%-10s %9s %9s %12s  %s" clock registers mean "worst offset" register]
foreach clock [dict keys $register_mean] {
    set count 0
    set worst_offset ""
    set worst_name ""
    dict for {name pin} $port_registers {
        set time [arrival $pin]
        if {$time eq "" || $clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
            continue
        }
        incr count
        set offset [expr {$time - [dict get $register_mean $clock]}]
        if {$worst_offset eq "" || abs($offset) > abs($worst_offset)} {
            set worst_offset $offset
            set worst_name $name
        }
    }
    puts [format "%-10s %9d %9.1f %12s  %s" $clock $count [dict get $register_mean $clock] \
              [figure $worst_offset] $worst_name]
}

# ------------------------------------------------------------------------------
# Clock-path slew limit
# ------------------------------------------------------------------------------

puts ""
if {![dict size $::clock_slew_limit]} {
    puts "The SDC sets no clock-path slew limit."
}
dict for {clock limit} $::clock_slew_limit {
    if {![dict exists $networks $clock]} {
        continue
    }
    set over 0
    set worst 0.0
    set worst_pin ""
    set pins [dict get $networks $clock]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            puts "FAIL $clock: no slew at [get_full_name $pin]"
            incr over
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            puts [format "FAIL %s: slew %.1f ps at %s, limit %s ps" $clock $slew [get_full_name $pin] $limit]
            incr over
        }
    }
    puts [format "%s: %d clock-tree pins, worst slew %.1f ps at %s, limit %s ps, %d over" \
              $clock [llength $pins] $worst $worst_pin $limit $over]
    incr failures $over
}

if {$failures} {
    exit 1
}
exit 0
