# ==============================================================================
# tororo_cpt_shift.sdc : scan shift mode at 100 MHz
# ==============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] tororo_cpt.sdc]
