# The strip between the north row and the north edge takes the stream ports'
# buffers only. The placer pulls the port registers and their logic towards
# the pins as well (95 registers and 72 gates stood in the strip after global
# placement in run decoder 12), which would hang a clock tree branch one
# engine height from the spine. Each port buffer goes under its pin, and any
# other cell that would legalize into the strip goes to the spine's north
# row at the same x. Repair and legalization come after this step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_y0 [expr {[$die yMax] - round($::env(DECODER_PORT_STRIP) * $dbu)}]

# rows of the strip and of the spine's north edge
set strip_row_y ""
set spine_row_y ""
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y >= $strip_y0} {
    if {$strip_row_y eq "" || $y > $strip_row_y} { set strip_row_y $y }
  } elseif {$y < [$die yMax] / 2 + round(20 * $dbu)} {
    if {$spine_row_y eq "" || $y > $spine_row_y} { set spine_row_y $y }
  }
}
if {$strip_row_y eq "" || $spine_row_y eq ""} {
  utl::error FLW 948 "no rows in the port strip or in the spine"
}

# port buffers under their pins
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
  set pin_box [$bterm getBBox]
  if {[$pin_box yMax] != [$die yMax]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 949 "north port [$bterm getName] reaches [llength $iterms] cell pins, not one port buffer"
  }
  set inst [[lindex $iterms 0] getInst]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}] $strip_row_y
  dict set port_buffers [$inst getName] 1
}

# everything else stays out of the strip
set half_engine [expr {round(64.8 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $port_buffers [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y < $strip_y0 - $half_engine} continue
  $inst setLocation $x $spine_row_y
  incr moved
}
utl::info FLW 945 [format "%d port buffers in the port strip, %d other cells moved to the spine" \
  [dict size $port_buffers] $moved]
