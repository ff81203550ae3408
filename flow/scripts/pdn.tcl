# Power grid; signals keep M1 to M7, and the supply pins are on M9
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between these straps break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: denser M5 straps over their M4 supply rails, up to the core M6 straps.
# With the core straps alone an 8.36 um register file met one strap pair.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo [lrepeat 4 $::env(MACRO_HALO_UM)]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
