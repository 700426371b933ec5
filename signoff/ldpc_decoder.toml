include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ldpc_decoder/results/asap7/ldpc_decoder/base/1_2_yosys.v"
odb = "build/ldpc_decoder/results/asap7/ldpc_decoder/base/6_final.odb"
gds = "build/ldpc_decoder/results/asap7/ldpc_decoder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_decoder_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/ldpc_decoder_scan_shift.sdc"]

[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine/abstract/ldpc_engine.lef"
gds = "build/ldpc_engine/results/asap7/ldpc_engine/base/6_final.gds"
lib = { slow = "build/ldpc_engine/abstract/ldpc_engine_slow.lib", fast = "build/ldpc_engine/abstract/ldpc_engine_fast.lib" }
report = "build/signoff/ldpc_engine/report.json"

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
