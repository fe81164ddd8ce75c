# ==============================================================================
# tororo_cpt_layout.sdc : functional timing with scan pins free
# ==============================================================================

set sdc_mode layout
source [file join [file dirname [info script]] tororo_cpt.sdc]
