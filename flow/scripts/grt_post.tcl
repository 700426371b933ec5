# Port budgets are read again on global-route parasitics. The SDC written
# after the tree names the register nearest the mean clock arrival of
# placement estimates as each port's reference, and in run decoder 6a that
# register lay 21 ps after the routed mean at FF, which the hold repair of
# this stage never saw. The hold repair is then run again to the same margins.
set ::clock_tree_built 1
read_sdc $::env(LDPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min

global_route -start_incremental
source $::env(PROJECT_DIR)/flow/scripts/repair_timing_scan.tcl
ldpc_repair_timing
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
