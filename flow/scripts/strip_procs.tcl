# Procedures for the port strip at the top, after placement
# (flow/scripts/port_strip.tcl places the port buffers there).

# The lowest y of the strip and the y of the spine's north row, in DBU.
proc ldpc_strip_rows {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strip_y0 [expr {[$die yMax] - round($::env(DECODER_PORT_STRIP) * $dbu)}]
  set spine_row_y ""
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < $strip_y0 && $y < [$die yMax] / 2 + round(20 * $dbu)} {
      if {$spine_row_y eq "" || $y > $spine_row_y} { set spine_row_y $y }
    }
  }
  if {$spine_row_y eq ""} {
    utl::error FLW 948 "no rows in the spine"
  }
  return [list $strip_y0 $spine_row_y]
}

# A port buffer is a cell with a pin on a port's net.
proc ldpc_is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} { return 1 }
  }
  return 0
}

# Cells that a repair put into the strip go to the spine's north row at the
# same x, for legalization. Timing repair puts its hold buffers beside the
# driver, and the hold buffers of the sr_data paths would stand in the strip,
# each a BUFx2 driving the channel wire in place of the port buffer. Moved
# to the spine they still add their delay, and the port buffer drives the
# wire again.
proc ldpc_keep_strip {} {
  set block [ord::get_db_block]
  lassign [ldpc_strip_rows] strip_y0 spine_row_y
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$y < $strip_y0 || [ldpc_is_port_buffer $inst]} continue
    $inst setLocation $x $spine_row_y
    incr moved
  }
  return $moved
}

# The nets between the strip and the spine (the port buffers' pins off the
# port) are typed CLOCK, so that global routing keeps them to the clock
# layer range (flow/scripts/strip_layers.tcl). Their names go into
# ::ldpc_strip_nets.
proc ldpc_mark_strip_nets {} {
  set block [ord::get_db_block]
  lassign [ldpc_strip_rows] strip_y0 spine_row_y
  if {![info exists ::ldpc_strip_nets]} { set ::ldpc_strip_nets {} }
  set marked 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y < $strip_y0 || ![ldpc_is_port_buffer $inst]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getBTerms]] > 0} continue
      $net setSigType CLOCK
      lappend ::ldpc_strip_nets [$net getName]
      incr marked
    }
  }
  return $marked
}

# Manhattan distance from a port's pin to the centre of a cell, in DBU.
proc ldpc_pin_distance {bterm inst} {
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  return [expr {abs(([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2)
    + abs(([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
}

# Port nets that run far from their pin to their cell are typed CLOCK as
# well: the south ports have no strip, and their buffers stand in the spine
# one engine height from the pins. On M3 such a wire of about 130 um takes
# the slew of an input or output port buffer over the 320 ps limit at SS.
# LDPC_PORT_WIRE_LAYER_LENGTH (um) is the distance, pin to farthest cell
# pin, from which a port net goes on the upper layers.
proc ldpc_mark_port_nets {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(LDPC_PORT_WIRE_LAYER_LENGTH) * [$block getDbUnitsPerMicron]}]
  if {![info exists ::ldpc_strip_nets]} { set ::ldpc_strip_nets {} }
  set marked 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set far 0
    foreach iterm [$net getITerms] {
      set far [expr {max($far, [ldpc_pin_distance $bterm [$iterm getInst]])}]
    }
    if {$far <= $reach} continue
    $net setSigType CLOCK
    lappend ::ldpc_strip_nets [$net getName]
    incr marked
  }
  return $marked
}

# Output port buffers far from their pins become DECODER_PORT_BUFFER. The
# south ports have no strip, so their buffers stand in the spine and drive
# the wire down a channel to the pin themselves. A BUFx2 there gives more
# than the 320 ps slew limit at SS, and even on M4 to M7 global routing
# estimates up to about 250 ps for it. The distance is
# LDPC_PORT_WIRE_LAYER_LENGTH (um), pin to buffer.
proc ldpc_strong_far_port_buffers {} {
  set block [ord::get_db_block]
  set reach [expr {$::env(LDPC_PORT_WIRE_LAYER_LENGTH) * [$block getDbUnitsPerMicron]}]
  set strong [[ord::get_db] findMaster $::env(DECODER_PORT_BUFFER)]
  if {$strong eq "NULL"} {
    utl::error FLW 953 "no cell $::env(DECODER_PORT_BUFFER) for the port buffers"
  }
  set swapped 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getMaster] eq $strong} continue
      if {[ldpc_pin_distance $bterm $inst] <= $reach} continue
      $inst swapMaster $strong
      incr swapped
    }
  }
  return $swapped
}

# The nets from the strip's pins to their port buffers are dont_touch, so
# that timing repair buffers the stream paths after the port buffers, where
# the strip's cells can go to the spine, and not between pin and port
# buffer. Hold buffers there would be moved to the spine, and the chain
# would then run down the channel and back up to the port buffer, well over
# the slew limit at the port buffer's input.
proc ldpc_hold_port_nets {} {
  set block [ord::get_db_block]
  lassign [ldpc_strip_rows] strip_y0 spine_row_y
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[[$bterm getBBox] yMin] < $strip_y0} continue
    $net setDoNotTouch 1
    incr held
  }
  return $held
}
