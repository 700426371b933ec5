#!/usr/bin/env bash
# Checks of every landing: model and cases, bench with mutants and coverage at both levels,
# the four-state reset check, the engine through global placement, the early
# sign-off of both levels and the floorplan targets.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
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

# a sign-off run passes when its verdict is PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local name=$1
  shift
  signoff run "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && tail -n 1 "$out/$name.log" | grep -q -E '^SIGNOFF (PARTIAL|OPEN|PASS)'; then
    return 0
  fi
  tail -n 20 "$out/$name.log"
  return 1
}

# reference model and generated cases (drc_macro_pins holds marker lists of the DRC check)
python3 model/ldpc_model.py --selftest > "$out/model_selftest.log" 2>&1
record model_selftest $?

python3 model/gen_cases.py --out "$out/cases" > "$out/cases_regenerated.log" 2>&1 &&
  diff -r -q -x drc_macro_pins tests/cases "$out/cases" >> "$out/cases_regenerated.log" 2>&1
record cases_regenerated $?

# four-state reset check
scripts/reset_x_sim.sh > "$out/reset_x.log" 2>&1
record reset_x $?

# bench and mutants of the top level, beside the engine's placement
signoff_step decoder_function signoff/ldpc_decoder.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_decoder_function &
decoder_function=$!

make --no-print-directory ci-engine-place NUM_CORES=8 > "$out/engine_place.log" 2>&1
record engine_place $?

wait $decoder_function
record decoder_function $?

# bench and mutants of the engine, beside the early checks
signoff_step engine_function signoff/ldpc_engine.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_engine_function &
engine_function=$!

engine_odb=build/ldpc_engine/results/asap7/ldpc_engine/ci/3_3_place_gp.odb
signoff_step engine_early signoff/ldpc_engine.toml --early "$engine_odb" --out build/ci/signoff_engine_early
record engine_early $?

make --no-print-directory ci-decoder-synth NUM_CORES=4 > "$out/decoder_synth.log" 2>&1
record decoder_synth $?

signoff_step decoder_early signoff/ldpc_decoder.toml -D abstract=build/ldpc_engine/ci_abstract --early build/ldpc_decoder/results/asap7/ldpc_decoder/ci/1_2_yosys.v \
  --out build/ci/signoff_decoder_early
record decoder_early $?

python3 scripts/check_layout_targets.py --level ldpc_decoder --config flow/ldpc_decoder/config.mk \
  > "$out/decoder_targets.log" 2>&1
record decoder_targets $?

# the DRC marker check on a list that must pass and one that must fail
scripts/check_drc_macro_pins_cases.sh > "$out/drc_macro_pins_cases.log" 2>&1
record drc_macro_pins_cases $?

wait $engine_function
record engine_function $?

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
