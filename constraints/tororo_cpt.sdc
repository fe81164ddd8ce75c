# ==============================================================================
# tororo_cpt.sdc : constraints of the tracker in every mode
# ==============================================================================
# Times in ps, capacitances in fF. The mode file sets sdc_mode to func, shift or
# layout before it sources this one.

if {![info exists sdc_mode] || $sdc_mode ni {func shift layout}} {
    error "tororo_cpt.sdc: set sdc_mode to func, shift or layout first"
}

set core_period  [expr {$sdc_mode eq "shift" ? 10000.0 : 889.0}]
set ring_period  10000.0
set shift_period 10000.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# scan_mode selects nothing in the logic, so only scan_en is held.
if {$sdc_mode eq "func"} {
    # Functional mode holds every scan flop on its functional input.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Scan shift selects every scan input and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The memories have a typical view only, so their arcs carry 10% and their setup
# and hold checks grow by 10%.
foreach memory {fakeram7_256x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$memory]
}

# ------------------------------------------------------------------------------
# Drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc port_budget {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set inputs  {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

set pilot_ports {pilot_tvalid pilot_tready pilot_tlast pilot_tdata[*] pilot_tkeep[*]
                 pilot_user[*] pilot_symbol[*] pilot_slot[*]}
set slot_ports  {slot_tvalid slot_tready slot_tlast slot_tdata[*] slot_user[*]
                 slot_layer[*] slot_symbol[*]}
set comb_ports  {comb_tvalid comb_tready comb_tlast comb_tdata[*] comb_user[*]
                 comb_layer[*] comb_symbol[*]}
set ring_ports  {ring_node_id[*] ring_in_valid ring_in_data[*] ring_out_valid
                 ring_out_data[*]}
set core_scan_ports {scan_en scan_mode}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ring_scan_ports {scan_in[15] scan_out[15]}
set core_async_ports {rst_n symbol_strobe}
set ring_async_ports {ring_rst_n}

if {$sdc_mode eq "shift"} {
    set shift_budget [expr {0.4 * $shift_period}]
    port_budget clk      $shift_budget [concat $pilot_ports $slot_ports $comb_ports $core_scan_ports]
    port_budget ring_clk $shift_budget [concat $ring_ports $ring_scan_ports]
} else {
    # Pilot input, west
    port_budget clk 355 $pilot_ports

    # Data input from the slot buffer, west
    port_budget clk 400 $slot_ports

    # Data output to the combiner, east
    port_budget clk 445 $comb_ports

    # Register ring, north
    port_budget ring_clk [expr {0.4 * $ring_period}] $ring_ports

    # Scan ports, static in functional mode
    port_budget clk      [expr {ceil(0.4 * $core_period)}] $core_scan_ports
    port_budget ring_clk [expr {0.4 * $ring_period}]       $ring_scan_ports
}

# The resets and the strobe have no port budget. They are bounded from the pin
# under Asynchronous inputs and get a zero delay on the clock that samples them.
port_budget clk      0 $core_async_ports
port_budget ring_clk 0 $ring_async_ports

if {$sdc_mode eq "layout"} {
    # scan_en is left free here so that the scan paths get hold repair, but it
    # switches only at the 10 ns shift clock, into the flops of both clocks. The
    # port bound outranks the bound between the clocks below.
    set_max_delay [expr {11 * $core_period}] -ignore_clock_latency -from [get_ports scan_en]
    # scan_en is held in both sign-off modes, so its own hold is never timed.
    set_false_path -hold -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

set crossing_bound 889

foreach port [concat $core_async_ports $ring_async_ports] {
    # The resets and the strobe change at any time and enter synchronizers of
    # plain flops, so only their delay to the first stage is bounded.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports $port]
    # No hold check on an asynchronous input.
    set_false_path -hold -from [get_ports $port]
}

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them is a request,
# acknowledge or reload level or the node's Gray-coded header count into a
# synchronizer, or a bank that is held while the level passes one, also through
# a core reset, so it gets a delay bound of one core period and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge and reload levels, the header count sampled at the core's release
# and the status bank back to the ring, bounded like the above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
