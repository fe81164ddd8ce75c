# ==============================================================================
# tororo_cpt_views.sdc : functional mode for the block's timing views
# ==============================================================================

set sdc_mode func

# The timing model would count the BUFx4 input drive of the clock port into
# every arc, and the chip's own clock driver would come on top of it. The body
# is therefore read with set_driving_cell ignored.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

try {
    source [file join [file dirname [info script]] tororo_cpt.sdc]
} finally {
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
}
