# ORFS sources this file inside a procedure, so shared values are global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set ::die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# engines
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_engine"} {
    lappend engines [$inst getName]
  }
}
set expected {u_engine_0 u_engine_1 u_engine_2 u_engine_3 u_engine_4 u_engine_5 u_engine_6 u_engine_7}
if {[lsort $engines] ne $expected} {
  utl::error FLW 940 "expected the engines $expected, found [lsort $engines]"
}
set master [[$block findInst u_engine_0] getMaster]
set engine_width [microns [$master getWidth]]
set engine_height [microns [$master getHeight]]
# the column pitch is the multiple of 0.432 um that die_decoder.tcl chose
set column_pitch [expr {floor(($::die_width - $engine_width) / 3.0 / 0.432 + 1e-9) * 0.432}]
set channel [expr {$column_pitch - $engine_width}]
# The north row stands DECODER_PORT_STRIP below the north edge: the strip
# above it holds the stream ports' buffers (see pins below).
set strip $::env(DECODER_PORT_STRIP)
set north_y [expr {$die_height - $engine_height - $strip}]

# Engine k stands in column k / 2 and row k mod 2. The south row is placed R0
# with its ports on the north edge, the north row MX with its ports on the
# south edge, so every engine faces the spine.
for {set k 0} {$k < 8} {incr k} {
  set x [format %.3f [expr {($k / 2) * $column_pitch}]]
  if {$k % 2 == 0} {
    place_macro -macro_name u_engine_$k -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name u_engine_$k -location [list $x [format %.3f $north_y]] -orientation MX
  }
  [$block findInst u_engine_$k] setPlacementStatus FIRM
}

# channels
# The channels between the columns hold no cells. The rows there are already
# cut by the macro halo, and these blockages keep out anything that legalizes
# into a stray row.
for {set column 0} {$column < 3} {incr column} {
  set left [expr {round(($column * $column_pitch + $engine_width) * $::dbu)}]
  set right [expr {round(($column + 1) * $column_pitch * $::dbu)}]
  odb::dbBlockage_create $block $left 0 $right [expr {round($engine_height * $::dbu)}]
  odb::dbBlockage_create $block $left [expr {round($north_y * $::dbu)}] $right \
    [expr {round(($north_y + $engine_height) * $::dbu)}]
}
utl::info FLW 941 [format "engines placed: column pitch %.3f um, channel %.3f um, spine %.3f um" \
  $column_pitch $channel [expr {$north_y - $engine_height}]]

# pins
# Both streams enter at the middle of the north edge and everything else at
# the middle of the south edge, all on M7. The north order, west to east, is
# the specification's pin order:
#   sr_valid sr_ready sr_last sr_data[95:0]
#   pl_valid pl_ready pl_last pl_status[7:0] pl_data[31:0]
proc bus {name high} {
  set bits {}
  for {set bit $high} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set north_pins [concat sr_valid sr_ready sr_last [bus sr_data 95] \
  pl_valid pl_ready pl_last [bus pl_status 7] [bus pl_data 31]]
set south_pins [concat [bus scan_out 17] [bus scan_in 17] test_mode scan_en \
  rst_n clk apb_clk apb_rst_n \
  apb_psel apb_penable apb_pwrite [bus apb_paddr 11] [bus apb_pwdata 31] \
  apb_pready apb_pslverr [bus apb_prdata 31]]

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[lsort $signal_ports] ne [lsort [concat $north_pins $south_pins]]} {
  utl::error FLW 942 "the pin lists do not match the ports of ldpc_decoder"
}

# M7 tracks start at 0.016 um with a 0.064 um pitch. A pin takes every fourth
# track, and the tracks under the M7 power straps are skipped.
set ::pin_pitch 0.256
set ::pin_size {0.032 0.256}
lassign $::env(DECODER_M7_STRAPS) ::strap_width ::strap_spacing ::strap_pitch ::strap_offset

proc track_x {x} {
  return [expr {0.016 + round(($x - 0.016) / 0.064) * 0.064}]
}

# A slot is free when the pin clears the VDD and the VSS strap of its pitch by
# 0.116 um, more than the wide-metal spacing of M7.
proc slot_free {x} {
  global strap_width strap_spacing strap_pitch strap_offset
  set into [expr {fmod($x - $strap_offset + 100.0 * $strap_pitch, $strap_pitch)}]
  foreach strap_left [list 0.0 [expr {$strap_width + $strap_spacing}] $strap_pitch] {
    if {$into > $strap_left - 0.116 && $into < $strap_left + $strap_width + 0.116} {
      return 0
    }
  }
  return 1
}

proc free_slots {start count} {
  global pin_pitch
  set slots {}
  for {set x $start} {[llength $slots] < $count} {set x [expr {$x + $pin_pitch}]} {
    if {[slot_free $x]} {
      lappend slots $x
    }
  }
  return $slots
}

# The pins of an edge are centred on the middle of the die.
proc place_edge {names y} {
  global die_width pin_size
  set centre [expr {$die_width / 2.0}]
  set trial [free_slots [track_x $centre] [llength $names]]
  set span [expr {[lindex $trial end] - [lindex $trial 0]}]
  set slots [free_slots [track_x [expr {$centre - $span / 2.0}]] [llength $names]]
  foreach name $names x $slots {
    place_pin -pin_name $name -layer M7 -location [list [format %.3f $x] $y] \
      -pin_size $pin_size -force_to_die_boundary
  }
  utl::info FLW 943 [format "%d pins from x = %.3f to %.3f um" [llength $names] [lindex $slots 0] [lindex $slots end]]
  return [list [lindex $slots 0] [lindex $slots end]]
}

set north_span [place_edge $north_pins $die_height]
place_edge $south_pins 0

# port strip
# Each stream port lands on M7 at the north edge. With the north row against
# that edge, the nearest rows would lie one engine height away in the spine,
# and each port wire would run down the engines' margins on M3 to its input
# buffer (about 5 kohm and 37 fF, near 400 ps of slew at SS). The strip
# between the north row and the north edge gives the ports' buffers rows
# right under their pins, so that each port wire is a short drop and a
# buffer drives the long wire to the spine. Its depth holds one pair of the
# M6 supply straps outside the engines' halo, from which its rails are fed.
# Its rows are cut to the part under the pins and DECODER_PORT_STRIP_MARGIN
# on each side. Blockages would leave the taps and end caps of the full rows
# inside them.
lassign $north_span first_pin last_pin
set margin $::env(DECODER_PORT_STRIP_MARGIN)
set strip_y0 [expr {round(($north_y + $engine_height) * $::dbu)}]
set strip_x0 [expr {round(($first_pin - $margin) * $::dbu)}]
set strip_x1 [expr {round(($last_pin + $margin) * $::dbu)}]
set cut 0
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  if {$origin_y < $strip_y0} continue
  set site [$row getSite]
  set step [$site getWidth]
  set x0 [expr {$origin_x + int(ceil(double($strip_x0 - $origin_x) / $step)) * $step}]
  set sites [expr {($strip_x1 - $x0) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $origin_y $orient $direction $sites $step
  incr cut
}
utl::info FLW 944 [format "port strip %.3f um deep, %d rows from x = %.3f to %.3f um" \
  $strip $cut [microns $strip_x0] [microns $strip_x1]]
