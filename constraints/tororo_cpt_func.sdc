# ==============================================================================
# tororo_cpt_func.sdc : functional mode at 1.125 GHz
# ==============================================================================

set sdc_mode func
source [file join [file dirname [info script]] tororo_cpt.sdc]
