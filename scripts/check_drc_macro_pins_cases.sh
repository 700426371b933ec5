#!/usr/bin/env bash
# Runs check_drc_macro_pins.py on a marker list that must pass and on one that must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/drc_macro_pins
lef=build/platform/asap7/lef/fakeram_256x64.lef
if [ ! -f "$lef" ]; then
  echo "check_drc_macro_pins_cases: no $lef (make platform)"
  echo "DRC_MACRO_PINS_CASES FAIL"
  exit 1
fi

run() {
  echo "== $1"
  python3 scripts/check_drc_macro_pins.py --violations "$cases/$1" \
    --top-def "$cases/top.def" --engine-def "$cases/engine.def" --lef "$lef"
}

failures=0
run on_pins.txt
status=$?
echo "exit $status, wanted 0"
[ $status -eq 0 ] || failures=$((failures + 1))

# exit 2 would mean the inputs did not parse, which is not the failure this case is for
run off_pins.txt
status=$?
echo "exit $status, wanted 1"
[ $status -eq 1 ] || failures=$((failures + 1))

if [ $failures -eq 0 ]; then
  echo "DRC_MACRO_PINS_CASES PASS"
  exit 0
fi
echo "DRC_MACRO_PINS_CASES FAIL"
exit 1
