# Before global routing at the top (PRE_GLOBAL_ROUTE_TCL): the wires between
# the port strip and the spine go to the upper layers.
#
# Each of these nets runs one engine height (about 137 um) down a channel.
# The router takes them mostly on M3 (36 ohm/um in the platform's layer RC,
# against 19 on M5 and 13 on M7), where such a net is about 5.2 kohm and
# 34 fF and its register sees more than the 320 ps slew limit at SS, even
# behind a BUFx12f. Resistance-aware routing moves little of it.
#
# The router has one layer range for signal nets and one for clock nets
# that reach no register clock pin (set_routing_layers -clock, M4 to M7 on
# this platform); it takes a net's kind from its signal type. These nets are
# typed CLOCK for the stage, so that their guides stay on M4 to M7, and
# typed SIGNAL again after the stage's last routing (flow/scripts/grt_post.tcl)
# so that nothing after global routing treats them as clock nets.
#
# A strip net is a net of a cell in the strip that reaches no port: the
# input port buffers' outputs and the output port buffers' inputs. Long port
# nets of the other sides go the same way (flow/scripts/strip_procs.tcl).
source $::env(PROJECT_DIR)/flow/scripts/strip_procs.tcl
set block [ord::get_db_block]
set marked [ldpc_mark_strip_nets]
if {$marked == 0} {
  utl::error FLW 955 "no nets between the port strip and the spine"
}
utl::info FLW 956 [format "%d nets between the port strip and the spine and %d port nets longer than %s um routed on %s to %s" \
  $marked [ldpc_mark_port_nets] $::env(LDPC_PORT_WIRE_LAYER_LENGTH) \
  [[[ord::get_db_tech] findRoutingLayer [$block getMinLayerForClock]] getName] \
  [[[ord::get_db_tech] findRoutingLayer [$block getMaxLayerForClock]] getName]]

# The clock layer range alone leaves about one net in five of these on M3 in
# the corridors between the engines nearest the pins. In the corridors whose
# x range comes within
# LDPC_CORRIDOR_REACH (um) of the pins of the side that they face, M3 has
# no capacity for global routing, 5 um short of each end, so that every
# vertical wire there takes M5 or M7. A corridor spans the gap between two
# engines of a row and LDPC_CORRIDOR_MARGIN (um) over each engine, where the
# engine's view leaves its edge free.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(LDPC_CORRIDOR_REACH) * $dbu)}]
set margin [expr {round($::env(LDPC_CORRIDOR_MARGIN) * $dbu)}]
set end_gap [expr {round(5 * $dbu)}]
# the x span of the signal pins on each side
set span [dict create north {} south {}]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    dict lappend span north [$box xMin] [$box xMax]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend span south [$box xMin] [$box xMax]
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set corridors 0
dict for {row_y macros} $rows {
  set side [expr {$row_y > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
  set pins [dict get $span $side]
  if {[llength $pins] == 0} continue
  set pin_x0 [tcl::mathfunc::min {*}$pins]
  set pin_x1 [tcl::mathfunc::max {*}$pins]
  set macros [lsort -integer -index 0 $macros]
  for {set i 0} {$i + 1 < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] lx0 lx1 ly0 ly1
    lassign [lindex $macros [expr {$i + 1}]] rx0 rx1 ry0 ry1
    set x0 [expr {$lx1 - $margin}]
    set x1 [expr {$rx0 + $margin}]
    if {$x1 < $pin_x0 - $reach || $x0 > $pin_x1 + $reach} continue
    set y0 [expr {max($ly0, $ry0) + $end_gap}]
    set y1 [expr {min($ly1, $ry1) - $end_gap}]
    set region [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    set_global_routing_region_adjustment $region -layer M3 -adjustment 1.0
    utl::info FLW 974 [format "%s corridor from (%.3f, %.3f) to (%.3f, %.3f) um without M3 for global routing" \
      $side {*}$region]
    incr corridors
  }
}
if {$corridors == 0} {
  utl::error FLW 975 "no corridor between the engines near the pins"
}
