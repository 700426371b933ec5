# Timing repair in two passes where LDPC_SCAN_HOLD_MARGIN is set: every path
# but the shift paths into SI to the flow's margins, then the shift paths'
# hold to LDPC_SCAN_HOLD_MARGIN alone. With scan_en free every shift path is
# timed in func, and repaired together with the rest to the functional margin,
# the top's 5,800 shift paths ran the repair out of buffers (RSZ-0060).
proc ldpc_repair_timing {} {
  if {![info exists ::env(LDPC_SCAN_HOLD_MARGIN)]} {
    repair_timing_helper
    return
  }
  set scan_inputs [get_pins */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing_helper
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::env(LDPC_SCAN_HOLD_MARGIN)
}
