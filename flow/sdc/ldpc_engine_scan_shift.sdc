set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# Shifting holds scan_en at 1, which selects the scan input of every flop and
# opens every clock gate, and test_mode at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# electrical environment: what the top delivers
# The engine's timing views carry a slew limit of 300 ps on every input
# (default_max_transition, flow/scripts/write_abstract.tcl), so the top's
# repair and sign-off keep the slew at each engine input, the clock's too, at
# 300 ps or less; the 20 ps up to the cells' limit of 320 ps are left to the
# wire from an engine pin to its port buffer. The flow's constraints
# (ldpc_engine_flow.sdc) set ldpc_input_slew, and the flow then times setup
# with that slew at every data input and hold with a BUFx4 driving it, the
# fastest edge the top gives. The clock takes the one slew for both, since
# early and late edges of it would count its slew twice. Sign-off wants a
# driving cell at every input and reads this file without ldpc_input_slew:
# there a BUFx4 drives each input, and scripts/engine_inputs.sh times the
# final engine with the 300 ps. The slow edge for hold too would give the flow
# more hold slack at the bus_row inputs than sign-off sees. The engine drives
# 30 fF at every output, above the load of the top's wires and return
# registers on the slow extraction (at most about 27 fF, at out_valid).
if {[info exists ldpc_input_slew]} {
  set_input_transition -max $ldpc_input_slew [all_inputs -no_clocks]
  set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_L [all_inputs -no_clocks]
  set_input_transition $ldpc_input_slew [get_ports clk]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 30 [all_outputs]

# port budgets
# Functional ports keep the split of the func mode, half the period on each
# side. The scan ports get 3000 ps each way, as at the block's own scan ports.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n bus_* cfg_* out_credit}]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {out_valid out_data[*] out_first out_last out_status[*] busy}]
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs

set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
