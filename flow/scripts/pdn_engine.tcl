add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The supply pins are the M6 straps. The top lands M7 on them, and at a 10.8 um
# pitch every vertical M7 strap meets a VDD and a VSS strap at least every
# 10.8 um, inside the 20 um allowed between landings.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps carry each macro's current from its M4 rails up to the M6
# straps. At 0.12 um the decision memory's drop is about 1.84%, most of it on
# M5. At 0.216 um (a width of the layer's width table) it is 1.20% on VSS for
# the macros' power alone.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The fakeram and fakeregfile supplies are M4 rails across the macro. The core
# M5 straps pass over them and drop a via onto each rail they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid macros -layers {M4 M5}
