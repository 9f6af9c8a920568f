# ============================================================================
# gelada_rru_shift_1450.sdc  Scan shift mode at the 1.45 GHz grade
# ============================================================================

set sdc_mode shift
set speed_grade 1450
source [file join [file dirname [info script]] gelada_rru.sdc]
