# ==============================================================================
# pre_floorplan.tcl : scan flops, then the outline
# ==============================================================================

source [file join $::env(FLOW_SCRIPTS) scan_swap.tcl]
source [file join $::env(FLOW_SCRIPTS) outline.tcl]
