set clk_period 1111

# test controls
# Scan shift and the reset synchronizer bypass are off in operation, and
# test_mode low selects the synchronized resets. The flow's own constraints
# (ldpc_decoder_flow.sdc) leave both ports free, bounded below, so that the
# flow buffers their nets.
if {![info exists ldpc_flow_test_ports_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# The flow reads a copy of this file from its results folder, so it names the
# folder of the shared part in DECODER_SDC_DIR.
if {[info exists ::env(DECODER_SDC_DIR)]} {
  source $::env(DECODER_SDC_DIR)/ldpc_decoder_common.tcl
} else {
  source [file join [file dirname [info script]] ldpc_decoder_common.tcl]
}

# soft-read and payload streams
set core_edge [at_mean_arrival clk]
set stream_inputs [get_ports {sr_valid sr_data[*] sr_last pl_ready}]
set_input_delay {*}$core_edge -max 445 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs

set stream_outputs [get_ports {sr_ready pl_valid pl_data[*] pl_last pl_status[*]}]
set_output_delay {*}$core_edge -max 500 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# APB
set apb_edge [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains
# With scan_en low the chains carry nothing, and the ports are held quiet in
# operation. They keep a 200 ps budget against the clock of their chain, so
# that their paths stay timed. A stream budget would not fit, since the
# engine chains run straight from the south pins to engines up to 290 um away.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay {*}$core_edge -max 200 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay {*}$core_edge -max 200 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# In the flow scan_en and test_mode are free. The repair gives their nets
# buffer trees, and the wire from each pin is bounded to one core cycle like a
# reset's. Both are static in operation and in shift, so they have no hold
# relation to either clock. Sign-off holds them by case analysis in both
# modes. Held constant in the flow, the test_mode net would reach the reset
# muxes of the synchronizers and the eight engines unbuffered.
if {[info exists ldpc_flow_test_ports_free]} {
  set test_ports [get_ports {scan_en test_mode}]
  set_max_delay 1111 -ignore_clock_latency -from $test_ports
  set_false_path -hold -from $test_ports
}

set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[17]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[17]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[17]}]
