kind = "block"
kit = "asap7"
cells = 48000

[limits]
# half of the 3% rail budget, the top level has the other half
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeregfile_64x64 = 1.0

# outline at 53% utilization of the frozen RTL: 138.24 x 129.6 um,
# rounded up to the next 100 um2 for the placement grid
[[goal]]
figure = "die_area_um2"
max = 18000
