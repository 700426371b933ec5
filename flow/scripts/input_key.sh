#!/usr/bin/env bash
# Prints a key of what the layout stages read: the content of the Makefile,
# the design lists, the RTL, the flow (its notes left out) and the sign-off
# configurations that the ECO stages call, and the versions of OpenROAD and
# signoff. flow/scripts/run_stages.sh stamps each stage with it. Dates do not
# count, so a checkout laid anew gives the same key.
set -euo pipefail
cd "$(dirname "$0")/../.."

files=$(find Makefile design.json designs rtl flow signoff -type f \
  ! -name '*.rst' ! -name '*.md' ! -name pending ! -path '*/__pycache__/*' | LC_ALL=C sort)
if [ -z "$files" ]; then
  echo "input_key: no inputs found" >&2
  exit 1
fi
tools=$( { openroad -version 2>/dev/null || echo "no openroad"; signoff --version 2>/dev/null || echo "no signoff"; } )
{
  echo "$tools"
  # shellcheck disable=SC2086
  sha256sum $files
} | sha256sum | cut -c1-16
