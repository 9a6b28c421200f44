# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M5 STRAPS
# A pair of M5 straps every 2.7 um, so that no rail carries its cells' current more than 1.35 um.
# At 5.4 um the tile fed at the top's M7 landings read 1.74% against its 1.0% share on run 57's
# tree, and still 1.34% fed over its whole M6 straps, so most of the drop lay below M6.
define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# MACRO GRID
# The M5 straps cross the macros' M4 supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid sram -layers {M4 M5}
