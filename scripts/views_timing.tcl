# ==============================================================================
# views_timing.tcl : Liberty timing view of the routed block
# ==============================================================================

proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {VIEWS_DEF VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_LIB FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {VIEWS_DEF VIEWS_SPEF VIEWS_SDC} {
    if {![file readable $::env($name)]} {
        stop "$name names $::env($name), which can't be read"
    }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {slow fast}} {
    stop "VIEWS_CORNER is $corner, not slow or fast"
}

# ------------------------------------------------------------------------------
# Kit views of the corner
# ------------------------------------------------------------------------------

# Only this corner's libraries are read. With both corners loaded the fast model
# can take the slow clock-to-output, which would hide hold misses at the chip.
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$memory.lef
}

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
# The memories have one typical view, which both corners read.
foreach memory {fakeram7_256x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$memory.lib
}

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

read_def $::env(VIEWS_DEF)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

set library [dict get {slow tororo_cpt_ss fast tororo_cpt_ff} $corner]
file mkdir [file dirname $::env(VIEWS_LIB)]
write_timing_model -library_name $library -cell_name tororo_cpt $::env(VIEWS_LIB)
puts "Wrote $library to $::env(VIEWS_LIB)"

# ------------------------------------------------------------------------------
# Constraints as handed on
# ------------------------------------------------------------------------------

# The written file holds the constraints that the model was made from, with
# every helper resolved, so it reads without this project's scripts.
if {[info exists ::env(VIEWS_HANDOFF_SDC)] && $::env(VIEWS_HANDOFF_SDC) ne ""} {
    write_sdc -no_timestamp $::env(VIEWS_HANDOFF_SDC)
    puts "Wrote the constraints to $::env(VIEWS_HANDOFF_SDC)"
}
