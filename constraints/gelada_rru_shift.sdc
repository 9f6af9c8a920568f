# ============================================================================
# gelada_rru_shift.sdc  Scan shift mode, both clocks at 10 ns
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] gelada_rru.sdc]
