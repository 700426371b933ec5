# Two rows of four engines with plain channels of width c between the columns
# and the spine of height s between the rows fill a 2:1 die exactly when
#   4w + 3c = 2(2h + s), that is s = 2(w - h) + 1.5c
# for an engine outline of w by h. The engines stand against the die edges,
# and the core is the whole die.
set engine [[ord::get_db] findMaster ldpc_engine]
if {$engine eq "NULL"} {
  utl::error FLW 930 "the ldpc_engine abstract is not loaded"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]
set channel $::env(DECODER_CHANNEL)

# The column pitch is rounded up to 0.432 um, a whole number of sites and of
# M5 tracks, so that every engine's M5 pins stand on the top's tracks. The
# channel grows by less than 0.432 um.
set column_pitch [expr {ceil(($engine_width + $channel) / 0.432 - 1e-9) * 0.432}]
set channel [expr {$column_pitch - $engine_width}]

# The height is rounded up to whole rows and the width is twice the height, so
# the core stays the whole die. The east column keeps less than 0.54 um to the
# die edge.
set die_height [expr {ceil((3.0 * $column_pitch + $engine_width) / 2.0 / 0.27 - 1e-9) * 0.27}]
set die_width [expr {2.0 * $die_height}]
# The north row stands DECODER_PORT_STRIP below the north edge, so the
# spine loses that height to the stream ports' strip (floorplan_decoder.tcl).
set spine [expr {$die_height - 2.0 * $engine_height - $::env(DECODER_PORT_STRIP)}]
if {$spine < 20.0} {
  utl::error FLW 931 "engine outline $engine_width x $engine_height leaves a spine of only $spine um"
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
utl::info FLW 932 [format "engine %.3f x %.3f um, channel %.3f um, spine %.3f um, port strip %.3f um, die %.3f x %.3f um" \
  $engine_width $engine_height $channel $spine $::env(DECODER_PORT_STRIP) $die_width $die_height]
