include = "signoff/ldpc_engine.limits.toml"
design = "designs/ldpc_engine.json"

[files]
synth = "build/ldpc_engine/results/asap7/ldpc_engine/base/1_2_yosys.v"
odb = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.odb"
gds = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/ldpc_engine_scan_shift.sdc"]

# port budgets: half the period each way between the top's tap and return
# registers and the engine's own, and the block's 3 ns at the scan ports in
# shift
[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
