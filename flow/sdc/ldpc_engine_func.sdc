set_units -time ps -capacitance fF

# clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Every functional port is a register on both sides: the top's column tap
# register feeds the engine's input register, and the engine's output register
# feeds the top's return register. The period is split in half. The top's
# 555 ps cover its register's clock to output (about 76 ps) and the wire down
# the column, and the engine keeps 556 ps less uncertainty and setup for its
# port buffer and the wire to the register. The hold budget is 0 because the
# top guarantees no more than a register's own clock to output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {rst_n bus_* cfg_* out_credit}]
set_input_delay {*}$outside -max 555 $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {out_valid out_data[*] out_first out_last out_status[*] busy}]
set_output_delay {*}$outside -max 555 $outputs
set_output_delay {*}$outside -min 0 $outputs

# test ports
# scan_en and test_mode stay low in operation but are left free here, so that
# the shift paths and the clock gate enables get hold repair in the flow. The
# shift paths are then live in this mode, and the scan ports take the same
# budget as the functional ports to leave no endpoint unconstrained.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 555 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
