#!/usr/bin/env bash
# Runs scripts/views_manifest.py on a small views tree that must pass and on
# broken copies that must fail, then make views on a variant without a
# database. Usage: scripts/views_manifest_cases.sh [make command], default make.
set -uo pipefail
cd "$(dirname "$0")/.."

make_command=${*:-make --no-print-directory}
work=build/views_test/cases
rm -rf "$work"
mkdir -p "$work"

# a complete tree of small stand-ins
tree() {
  local folder=$1
  mkdir -p "$folder/ldpc_engine" "$folder/ldpc_decoder"
  : > "$folder/SOURCES"
  for level in ldpc_engine ldpc_decoder; do
    names="$level.gds $level.lef $level.v"
    for corner in slow typical fast; do names="$names ${level}_$corner.lib"; done
    for corner in SS TT FF; do names="$names ${level}_$corner.spef"; done
    names="$names ${level}_func.sdc ${level}_scan_shift.sdc"
    [ $level = ldpc_decoder ] && names="$names ldpc_decoder_common.tcl"
    for name in $names; do
      echo "$level $name" > "$folder/$level/$name"
      printf '%s/%s\tbuild/stand-in/%s\n' $level "$name" "$name" >> "$folder/SOURCES"
    done
  done
}

manifest() {
  python3 scripts/views_manifest.py --views "$1" \
    --level "ldpc_engine:base:engine stand-in:${2:-HEAD}" --level 'ldpc_decoder:base:decoder stand-in:HEAD'
}

failures=0
expect() {
  local wanted=$1 status=$2 name=$3
  echo "exit $status, wanted $wanted"
  if [ "$status" -ne "$wanted" ]; then
    failures=$((failures + 1))
    echo "case $name: FAIL"
  fi
}

echo "== complete tree"
tree "$work/complete"
manifest "$work/complete"
expect 0 $? complete
grep -c $'\t' "$work/complete/MANIFEST"

echo "== a view missing"
tree "$work/missing"
rm "$work/missing/ldpc_decoder/ldpc_decoder_FF.spef"
manifest "$work/missing"
expect 1 $? missing

echo "== an empty view"
tree "$work/empty"
: > "$work/empty/ldpc_engine/ldpc_engine.lef"
manifest "$work/empty"
expect 1 $? empty

echo "== an unread line in SOURCES"
tree "$work/unread"
echo "ldpc_engine/ldpc_engine.gds" >> "$work/unread/SOURCES"
manifest "$work/unread"
expect 1 $? unread

echo "== a commit that does not exist"
tree "$work/commit"
manifest "$work/commit" no_such_commit
expect 1 $? commit

echo "== make views on a variant without a database"
$make_command views VIEWS=$work/make TOP_VARIANT=no_such_variant > "$work/make.log" 2>&1
status=$?
grep -E '^views: |Error' "$work/make.log" | head -5
grep -q '^views: no build/ldpc_decoder/results/asap7/ldpc_decoder/no_such_variant/' "$work/make.log" || status=0
expect 2 $status make

if [ $failures -eq 0 ]; then
  echo "VIEWS_CASES PASS"
  exit 0
fi
echo "VIEWS_CASES FAIL"
exit 1
