# ============================================================================
# gelada_rru_func_1450.sdc  Functional mode, core clock at 689 ps
# ============================================================================

set sdc_mode func
set speed_grade 1450
source [file join [file dirname [info script]] gelada_rru.sdc]
