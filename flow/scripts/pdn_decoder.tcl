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
# M7 runs the full height over the engines and the spine, in VDD and VSS
# pairs 1 um apart (DECODER_M7_STRAPS). The drop analysis takes an engine's
# current into the middle of each of its M6 supply straps, which is the
# engine's vertical centre line. The pair pitch of 9.288 um divides the
# column pitch of 148.608 um 16 times, and the offset puts a pair astride
# every engine's centre line, so that each strap gets a landing of each net
# 0.5 um from its middle and then every 9.288 um. With landings 10.8 um apart
# at any phase, the middle of a strap can lie up to 5.7 um of M6 from its
# landing, and the drop reaches about 3.8% on VDD and 4.5% on VSS.
# M8 and M9 carry power only, at a 5.4 um pitch. With the engines' power
# alone this grid drops 0.59% on VDD and 1.03% on VSS, against 2.36% and
# 2.45% with the M7 pairs and a 21.6 um pitch of M8 and M9.
lassign $::env(DECODER_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0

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
# The spine's M5 straps stop short of this halo. With the rows' halo of
# 1.08 um they would end 0.5 um inside the spine, and the VSS rails on its
# north and south edges would have no via to M5 (about 4.9% drop on them).
# Half the rows' halo leaves room for the edge rails' vias.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells ldpc_engine \
  -halo [lrepeat 4 [expr {$::env(MACRO_ROWS_HALO_Y) / 2}]]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
