# ============================================================================
# pdn.tcl  Power grid from M1 rails to M9 straps
# ============================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M8 and M9 carry power alone and the supplies enter at the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cut pitches are set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# The macros' supply pins are M4 bars across their full width, joined by
# M5 straps that meet the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram_.*} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The register files are half as wide, so at the same pitch they got only
# three straps a net and their pins dropped 5 mV below the cells beside
# them. Their straps are twice as dense.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# Their power density is several times that of the other macros, and their
# column lies midway between two of the core's M7 pairs, so their current
# crossed up to 10 um of M6 and the drop peaked at their pins. A pair of M7
# straps over the middle of each joins the M6 straps there to the M8 straps
# that cross it.
set register_file [[ord::get_db] findMaster fakeregfile_128x64]
set register_file_width [expr {double([$register_file getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 \
  -offset [expr {$register_file_width / 2 - 0.544}]
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid register_files -layers {M7 M8}
