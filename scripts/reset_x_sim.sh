#!/usr/bin/env bash
# Four-state reset check of ldpc_decoder in Icarus Verilog.
# Usage: scripts/reset_x_sim.sh [RTL_DIR]   (default rtl)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=build/reset_x
mkdir -p "$out"

# design.json gives the compile order, files it does not name follow
files=$(python3 - "$rtl_dir" <<'PY'
import glob, json, os, sys
rtl_dir = sys.argv[1]
named = [os.path.join(rtl_dir, os.path.basename(f)) for f in json.load(open("design.json"))["files"]]
extra = [f for f in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))) if f not in named]
print(" ".join(named + extra))
PY
)

iverilog -g2012 -o "$out/sim.vvp" -s ldpc_reset_x_tb tb/ldpc_reset_x_tb.sv $files tb/models/*.v
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q '^RESET_X PASS' "$out/sim.log"
