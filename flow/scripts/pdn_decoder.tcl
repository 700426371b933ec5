add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid
# The spine cells take M1 and M2 rails with M5 and M6 straps, as inside an
# engine. pdngen cuts these layers at the engine halos, since the abstract
# blocks M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper grid
# M7 runs the full height over the engines and the spine. VDD and VSS stand
# 5.4 um apart, so each engine M6 strap gets a landing of its own net every
# 10.8 um. M8 and M9 carry power only.
lassign $::env(DECODER_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array leaves 34 nm between cuts where the deck wants 45, and
# the default V8 array breaks the GDS check, so both pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# engine landings
# The engine supply pins are its M6 straps. Every M7 strap that crosses an
# engine drops onto each strap of its net.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells ldpc_engine \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
