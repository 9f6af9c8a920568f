# ============================================================================
# via_resistance.tcl  Cut resistance for extraction
# ============================================================================
# The kit's technology LEF gives the cut layers no resistance, so the
# extraction would leave every via out. These are the platform's values,
# in ohms for one cut.
foreach {layer ohms} {
  V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2  V7 8.2  V8 6.3  V9 6.3
} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
