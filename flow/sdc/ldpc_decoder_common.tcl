set_units -time ps -capacitance fF

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# on-chip variation
# The engines come in with a view for each corner and the SRAMs sit inside
# them, so no instance at this level needs the 10% typical-only derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# resets
# rst_n and apb_rst_n are asserted asynchronously and released through
# ldpc_reset_sync, so only the wire from the pin is bounded, to one core cycle,
# at the synchronizer stages and, with test_mode set, at the plain reset
# registers and the peer domain's in-reset synchronizer.
set reset_pins [get_ports {rst_n apb_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_pins
# an asynchronous assertion has no hold relation to either clock
set_false_path -hold -from $reset_pins

# crossings into clk
# Each crossing names its receiving registers and its source clock, so the
# scan shift path into SI, which comes from the same domain, keeps its checks.

# Enable, the APB in-reset flag and the status request pass ldpc_sync. The
# wire into its first stage is bounded to one core cycle.
set into_core [get_cells {u_enable_sync.meta* u_apb_in_reset_sync.meta* u_status_request_sync.meta*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to $into_core
# the first stage may go metastable, so hold is not checked
set_false_path -hold -from [get_clocks apb_clk] -to $into_core

# The loader copies the table, threshold and cap master copy only while the
# synchronized enable is set, and the APB side refuses writes to them then, so
# the copy is stable for at least three core cycles before it is sampled. One
# core cycle bounds the read mux and the wire.
set loader_copy [get_cells {u_table_loader.cfg_entry* u_table_loader.cfg_threshold* u_table_loader.cfg_cap*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks apb_clk] -to $loader_copy
# the master copy does not change while it is sampled
set_false_path -hold -from [get_clocks apb_clk] -to $loader_copy

# crossings into apb_clk
# Loader busy, core idle, the core in-reset flag and the status acknowledge
# pass ldpc_sync, bounded like the crossings into clk.
set into_apb [get_cells {u_loader_busy_sync.meta* u_core_idle_sync.meta* u_core_in_reset_sync.meta* u_status_acknowledge_sync.meta*}]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
# the first stage may go metastable, so hold is not checked
set_false_path -hold -from [get_clocks clk] -to $into_apb

# The status hold register is loaded one core cycle before the acknowledge
# rises and keeps its value while the acknowledge is high, and prdata takes it
# only after the acknowledge has passed the synchronizer. One core cycle bounds
# the read mux and the wire.
set status_read [get_cells u_apb_regs.prdata*]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to $status_read
# the hold register does not change while prdata samples it
set_false_path -hold -from [get_clocks clk] -to $status_read
