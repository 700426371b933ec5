# The flow's constraints: the func mode with scan_en and test_mode left free.
# Held at 0 by case analysis, a port's net is a constant that placement and
# repair leave alone, which would leave scan_en driving thousands of scan
# enable pins unbuffered. Sign-off reads ldpc_decoder_func.sdc itself, which
# holds both low.
set ldpc_flow_test_ports_free 1
# The flow takes the clock period for synthesis from this file's first
# clk_period; the func file sets the same value.
set clk_period 1111
if {[info exists ::env(DECODER_SDC_DIR)]} {
  source $::env(DECODER_SDC_DIR)/ldpc_decoder_func.sdc
} else {
  source [file join [file dirname [info script]] ldpc_decoder_func.sdc]
}
