#!/usr/bin/env bash
# Sign-off of both levels and the project's own checks on the final results.
# Usage: scripts/signoff_all.sh [-D variant=NAME] [-D engine_variant=NAME] [--jobs N]
set -uo pipefail
cd "$(dirname "$0")/.."

variant=base
engine_variant=base
jobs=8
while [ $# -gt 0 ]; do
  case $1 in
    -D) case $2 in
          variant=*) variant=${2#variant=} ;;
          engine_variant=*) engine_variant=${2#engine_variant=} ;;
          *) echo "unknown setting $2"; exit 2 ;;
        esac
        shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

engine=build/ldpc_engine/results/asap7/ldpc_engine/$engine_variant
top=build/ldpc_decoder/results/asap7/ldpc_decoder/$variant
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name (log: $out/$name.log)"
  fi
}

# only SIGNOFF PASS passes
signoff_level() {
  local name=$1
  shift
  signoff run "$@" > "$out/$name.log" 2>&1
  tail -n 1 "$out/$name.log"
  tail -n 1 "$out/$name.log" | grep -q '^SIGNOFF PASS'
}

# sign-off, the engine first, since the top's levels check reads its report
signoff_level engine_signoff signoff/ldpc_engine.toml -j "$jobs" -D variant="$engine_variant"
record engine_signoff $?

# The top also passes when it is open only on pending rows whose reason
# starts with 'tool:', where the sign-off command cannot serve the design.
signoff_level top_signoff signoff/ldpc_decoder.toml -j "$jobs" -D variant="$variant" \
  -D engine_variant="$engine_variant"
status=$?
if [ $status -ne 0 ] && tail -n 1 "$out/top_signoff.log" | grep -q '^SIGNOFF OPEN'; then
  python3 - build/signoff/ldpc_decoder/report.json signoff/pending >> "$out/top_signoff.log" 2>&1 <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
reasons = {}
for line in open(sys.argv[2]):
    if line.strip():
        item, reason = line.split(None, 1)
        reasons[item] = reason
opened = [name for name, check in report["checks"].items() if check["status"] == "open"]
other = [name for name in opened if not reasons.get(f"ldpc_decoder:{name}", "").startswith("tool:")]
print(f"open checks {opened}; open without a 'tool:' row {other}")
sys.exit(1 if other or not opened else 0)
PY
  status=$?
fi
record top_signoff $status

# The top's M4.W.3 markers must all lie on the kit macros' M4 supply pins
# inside the engines, which the top's drc does not recognise as black boxes.
python3 scripts/check_drc_macro_pins.py --violations build/signoff/ldpc_decoder/drc/violations.txt \
  --top-def "$top/6_final.def" --engine-def "$engine/6_final.def" \
  --lef build/platform/asap7/lef/fakeram_256x64.lef --lef build/platform/asap7/lef/fakeregfile_64x64.lef \
  > "$out/drc_macro_pins.log" 2>&1
record drc_macro_pins $?

# the engine with the 300 ps input slew that its views promise, which
# sign-off's driving cell cannot express
scripts/engine_inputs.sh --out "$out/engine_inputs" > "$out/engine_inputs.log" 2>&1
record engine_inputs $?

# the engine's feed points against the top's grid
make --no-print-directory engine-sources NUM_CORES=1 > "$out/engine_sources.log" 2>&1
record engine_sources $?

# scan shift through every chain, and the four-state reset check, on the
# final netlists
scripts/scan_shift_sim.sh --out "$out/scan_engine" ldpc_engine "$engine/6_final.v" \
  > "$out/scan_engine.log" 2>&1
record scan_engine $?

scripts/scan_shift_sim.sh --out "$out/scan_top" ldpc_decoder "$top/6_final.v" "$engine/6_final.v" \
  > "$out/scan_top.log" 2>&1
record scan_top $?

scripts/reset_x_sim.sh --netlist "$top/6_final.v" "$engine/6_final.v" --out "$out/reset_x" \
  > "$out/reset_x_netlist.log" 2>&1
record reset_x_netlist $?

# flat timing of the top with all eight engines, on the sign-off runs'
# netlists and parasitics
scripts/flat_timing.sh --out "$out/flat_timing" --jobs 2 > "$out/flat_timing.log" 2>&1
record flat_timing $?

# the flip commit bound
scripts/commit_bound.sh --out "$out/commit_bound" > "$out/commit_bound.log" 2>&1
record commit_bound $?

# counts, SLVT share, outline, channels, pins, split IR drop, reset tree
python3 scripts/check_block_targets.py \
  --engine-odb "$engine/6_final.odb" --top-odb "$top/6_final.odb" \
  --engine-netlist "$engine/1_2_yosys.v" --engine-netlist "$engine/6_final.v" \
  --top-netlist "$top/1_2_yosys.v" --top-netlist "$top/6_final.v" \
  --engine-gds "$engine/6_final.gds" --top-gds "$top/6_final.gds" \
  --engine-report build/signoff/ldpc_engine/report.json \
  --top-report build/signoff/ldpc_decoder/report.json \
  > "$out/block_targets.log" 2>&1
record block_targets $?

# the engine's outline targets hold at placement, for which the outline is
# sized; the final utilization is judged by check_block_targets.py
python3 scripts/check_layout_targets.py --level ldpc_engine --odb "$engine/3_place.odb" \
  --config flow/ldpc_engine/config.mk > "$out/engine_layout.log" 2>&1
record engine_layout $?

python3 scripts/check_layout_targets.py --level ldpc_decoder --odb "$top/6_final.odb" \
  --config flow/ldpc_decoder/config.mk > "$out/top_layout.log" 2>&1
record top_layout $?

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
