# The strip between the north row and the north edge takes the stream ports'
# buffers only. The placer pulls the port registers and their logic towards
# the pins as well, which would hang a clock tree branch one engine height
# from the spine. Each port buffer goes under its pin, and any other cell
# that would legalize into the strip goes to the spine's north row at the
# same x. Repair and legalization come after this step.
#
# The wire between the strip and the spine runs one engine height (about
# 137 um) down a channel, mostly on M3, at about 4.6 kohm and 30 fF. A BUFx2
# driving it alone gives its register close to 390 ps of slew against the
# limit of 320 and costs the stream paths their setup margin. So each input
# port buffer becomes DECODER_PORT_BUFFER, and each output port buffer is fed
# by a DECODER_PORT_BUFFER of its own in the spine's north row under its pin,
# which drives the channel wire. The resizer leaves the drivers as they are
# (dont_touch), since its global-route wire estimate gives that net 138 ps.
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

set strong [[ord::get_db] findMaster $::env(DECODER_PORT_BUFFER)]
if {$strong eq "NULL"} {
  utl::error FLW 953 "no cell $::env(DECODER_PORT_BUFFER) for the port strip"
}

# port buffers under their pins; the spine's drivers of output port buffers
set port_buffers {}
set drivers 0
set new_drivers {}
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
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    # not dont_touch: hold repair on the port's registers would then buffer
    # at the port itself, which fails with RSZ-3009
    $inst swapMaster $strong
  } else {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      utl::error FLW 954 "output port buffer [$inst getName] of [$bterm getName] has no driven input A"
    }
    set far_net [$input getNet]
    set driver [odb::dbInst_create $block $strong strip_drive_$drivers]
    set near_net [odb::dbNet_create $block strip_drive_net_$drivers]
    $near_net setSigType SIGNAL
    $input disconnect
    $input connect $near_net
    [$driver findITerm A] connect $far_net
    [$driver findITerm Y] connect $near_net
    $driver setLocation [expr {$pin_x - [$strong getWidth] / 2}] $spine_row_y
    $driver setPlacementStatus PLACED
    lappend new_drivers $driver
    incr drivers
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$pin_x - $width / 2}] $strip_row_y
  dict set port_buffers [$inst getName] 1
}

# The drivers get their supplies before they become dont_touch, since
# global_connect leaves dont_touch cells alone. Their supply pins would stay
# on no net and fail the grid check at sign-off.
global_connect
foreach driver $new_drivers {
  $driver setDoNotTouch 1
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
utl::info FLW 945 [format "%d port buffers in the port strip, %d output drivers of %s in the spine, %d other cells moved to the spine" \
  [dict size $port_buffers] $drivers $::env(DECODER_PORT_BUFFER) $moved]
