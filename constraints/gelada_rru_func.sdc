# ============================================================================
# gelada_rru_func.sdc  Functional mode, core clock at 740 ps
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] gelada_rru.sdc]
