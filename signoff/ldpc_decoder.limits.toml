kind = "block"
kit = "asap7"
cells = 30000

[limits]
# half of the 3% rail budget, each engine has the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "sr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput at 8 lanes and six iterations or fewer a codeword
[[goal]]
figure = "bench_codeword_cycles"
max = 256

# 2,048 cycles an iteration over the lane count
[[goal]]
figure = "iteration_cycles_by_lanes"
value = "bench_iteration_cycles * bench_lanes"
max = 2048

# outline of eight engines at 53% utilization in two rows of four, three
# channels of at most 12 um, and a 2:1 block: 588.96 x 294.48 um
[[goal]]
figure = "die_area_um2"
max = 173500
