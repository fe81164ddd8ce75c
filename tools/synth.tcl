# ==============================================================================
# synth.tcl : gatesyn synthesis of tororo_cpt at the SS corner
# ==============================================================================

lassign $argv sdc_file out_dir
set rtl_files [lrange $argv 2 end]
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads   [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 4}]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# RVT comes first: it sets the units (ps, fF) and gives the flops and clock
# cells. The memories' views are in ns and pF, so they come last.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x64.lib

set platform_lef $env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
read_lef $platform_lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform_lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_lef/fakeram7_256x256.lef
read_lef $platform_lef/fakeram_256x64.lef

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The platform's own bars: weak xp cells and scan flops. Clock gates are only
# instantiated by the RTL, so they stay usable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}

# Every flop must have a scan twin for the layout's swap: DFFHQN only, RVT, rising
# edge, no asynchronous controls. No latches.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set_dont_use {DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, values and polarity, so that the sign-off checks
# against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups for the reports, but logic is optimised across them.
set_keep_hierarchy -all -across

set_thread_count $threads

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top tororo_cpt {*}$rtl_files
link_design tororo_cpt
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, not from the clock
# pin, so the depth of the tree must not be charged to them.
set_clock_latency 0 [all_clocks]

# Synthesis holds back 75 ps of setup slack on clk beyond the constraints' 27 ps,
# because its layout estimate was 25 to 190 ps optimistic against placed timing.
set_clock_uncertainty -setup [expr {27 + 75}] [get_clocks clk]

# Instantiated clock gates (u_icg of the wrapper) stay, also one whose enable
# is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Medium effort missed the Kalman multipliers by 43 ps; high effort met the clock
# with fewer cells, in three times the run time.
synthesize -effort high -stages $out_dir/stages

write_netlist -flat -paths $out_dir/tororo_cpt.v
write_register_record $out_dir/registers.tsv

report_results           > $out_dir/results.txt
report_estimate          > $out_dir/estimate.txt
report_cell_usage -flat  > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ------------------------------------------------------------------------------
# Cells and area by unit
# ------------------------------------------------------------------------------

# Each cell is charged to the first level of its name. Memory macros are counted
# apart from the cells.
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set levels [split $name ./]
    set unit [expr {[llength $levels] > 1 ? [lindex $levels 0] : "(top)"}]
    foreach field {cells registers macros area} {
        if {![info exists count($unit,$field)]} { set count($unit,$field) 0 }
    }
    if {[get_property $cell is_macro]} {
        incr count($unit,macros)
        continue
    }
    incr count($unit,cells)
    set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
    if {[dict exists $registers $name]} { incr count($unit,registers) }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-16s %8s %10s %7s %12s" unit cells registers macros cell_um2]
foreach unit [lsort -unique [lmap key [array names count] { lindex [split $key ,] 0 }]] {
    puts $report [format "%-16s %8d %10d %7d %12.1f" $unit $count($unit,cells) \
        $count($unit,registers) $count($unit,macros) $count($unit,area)]
}
close $report
