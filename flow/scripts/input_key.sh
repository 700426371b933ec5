#!/usr/bin/env bash
# Prints a key of what the layout stages read: the content of the Makefile,
# the design lists (their benches aside), the RTL, the flow (its notes left
# out) and the sign-off configurations that the ECO stages call, and the
# versions of OpenROAD and signoff. flow/scripts/run_stages.sh stamps each
# stage with it. Dates do not count, so a checkout laid anew gives the same
# key.
set -euo pipefail
cd "$(dirname "$0")/../.."

files=$(find Makefile rtl flow signoff -type f \
  ! -name '*.rst' ! -name '*.md' ! -name pending ! -path '*/__pycache__/*' | LC_ALL=C sort)
designs=$(find design.json designs -type f -name '*.json' | LC_ALL=C sort)
if [ -z "$files" ] || [ -z "$designs" ]; then
  echo "input_key: no inputs found" >&2
  exit 1
fi
tools=$( { openroad -version 2>/dev/null || echo "no openroad"; signoff --version 2>/dev/null || echo "no signoff"; } )
content=$(
  echo "$tools"
  # shellcheck disable=SC2086
  sha256sum $files
  # the design lists without their bench, which no stage reads
  for design in $designs; do
    python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d.pop("bench", None); print(sys.argv[1], json.dumps(d, sort_keys=True))' "$design" ||
      { echo "input_key: cannot read $design" >&2; exit 1; }
  done
)
printf '%s\n' "$content" | sha256sum | cut -c1-16
