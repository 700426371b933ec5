# The flow's constraints: the func mode with the slew that the top
# guarantees at every engine input (300 ps, the slew limit of the engine's
# timing views) in place of sign-off's driving cell, so that placement,
# repair and the tree see the inputs as the top delivers them. Sign-off
# reads ldpc_engine_func.sdc itself.
set ldpc_input_slew 300
# The flow takes the clock period for synthesis from this file's first
# clk_period; the func file sets the same value.
set clk_period 1111
if {[info exists ::env(ENGINE_SDC_DIR)]} {
  source $::env(ENGINE_SDC_DIR)/ldpc_engine_func.sdc
} else {
  source [file join [file dirname [info script]] ldpc_engine_func.sdc]
}
