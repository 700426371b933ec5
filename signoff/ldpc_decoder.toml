include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"
patience = 3

[vars]
abstract = "build/ldpc_engine/abstract"
variant = "base"
engine_variant = "base"

[files]
synth = "build/ldpc_decoder/results/asap7/ldpc_decoder/$variant/1_2_yosys.v"
odb = "build/ldpc_decoder/results/asap7/ldpc_decoder/$variant/6_final.odb"
gds = "build/ldpc_decoder/results/asap7/ldpc_decoder/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ldpc_decoder_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/sdc/ldpc_decoder_scan_shift.sdc"]

# scan ports are timed at 3 ns in shift by the limits; in func they are quiet
# and keep 200 ps each way, so that no endpoint is left unconstrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "ldpc_engine"
lef = "$abstract/ldpc_engine.lef"
gds = "build/ldpc_engine/results/asap7/ldpc_engine/$engine_variant/6_final.gds"
lib = { slow = "$abstract/ldpc_engine_slow.lib", typical = "$abstract/ldpc_engine_typical.lib", fast = "$abstract/ldpc_engine_fast.lib" }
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

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register block decides each access in its first cycle with apb_psel and keeps apb_pready until apb_psel falls, so it needs no apb_penable; the SHIFT registers hold four 6-bit shifts in bits 5:0, 13:8, 21:16 and 29:24, and COEF uses bits 15:0, so bits 22, 23, 30 and 31 are never stored"

# clock-domain crossings (the specification, Clocks and Resets)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.stage_1", "u_apb_reset.stage_2"]
modes = ["func"]
reason = "apb_rst_n is asserted asynchronously and released through the two-stage APB reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.stage_2", "u_core_reset.stage_2"]
modes = ["func"]
reason = "each domain learns that the other is in reset from that domain's synchronizer output through a synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable", "u_apb_regs.status_request", "u_status_bridge.acknowledge", "core_idle", "loader_busy"]
reason = "single bits, a level that is static while it crosses, flags that are read as status, or toggled as one bit of a request and acknowledge handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.gen_entry[*].coefficient", "u_apb_regs.gen_entry[*].shift"]
to = ["u_table_loader.cfg_entry"]
reason = "the master copy of the code table is refused writes while ENABLE is set, and the loader copies it only after the synchronized ENABLE"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.threshold", "u_apb_regs.cap"]
to = ["u_table_loader.cfg_threshold", "u_table_loader.cfg_cap"]
reason = "T and the cap are refused writes while ENABLE or LOADER_BUSY is set, and the loader copies them with the table, on a clock that its copy state gates and through an AND with the synchronized ENABLE"

[[crossing]]
scheme = "qualified"
from = ["u_status_bridge.hold"]
to = ["u_apb_regs.prdata"]
reason = "the core registers are held in u_status_bridge.hold when a status request arrives and are read over APB only after the synchronized acknowledge"

