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

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

read_def $::env(VIEWS_DEF)

# Every layer that the block uses is blocked over the whole outline, so no
# chip wire crosses the block.
file mkdir [file dirname $::env(VIEWS_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# The supply straps are the block's only M9 metal and are pins, so M9 is taken
# out of the obstruction again. Otherwise the chip's M9 mesh, which must run
# over the block on the straps, would be cut where it meets them.
set stream [open $::env(VIEWS_LEF)]
set text [read $stream]
close $stream
set obstruction {\n  OBS\n.*?\n  END\n}
if {![regexp -indices $obstruction $text range]} {
    stop "the abstract has no obstruction"
}
set before [string range $text {*}$range]
regsub {\n    LAYER M9 ;\n(     RECT [^\n]*\n)+} $before "\n" after
if {$after eq $before} {
    stop "the abstract has no M9 obstruction"
}
set stream [open $::env(VIEWS_LEF) w]
puts -nonewline $stream [string replace $text {*}$range $after]
close $stream
puts "Wrote the abstract to $::env(VIEWS_LEF)"
